==============================================================================
 2026-12-22-mlse_window-route.rst  Router violations at the SRAM pin columns
==============================================================================

The first detailed route of the window former ended with two violations
that the router could not clear, both at rdata_out[0] of lane 0, bank 1:

::

  violation type: Short
    srcs: net:_03710_ net:VSS
    bbox = (38.4960, 0.3360) - (38.5210, 0.3600) on Layer M4
  [WARNING DRT-9910] 2 violations are left after 6 rounds; this layout does not close.

The router had put a V4 via on the pin and an M4 patch for the minimum
area (0.002 um2) behind it. The pin of the fakeregfile is 0.024 um long,
and the macro's own VSS rail starts 0.024 um behind it at the same height,
so the patch shorted to the rail. Moving lane 0 1 um off the core edge left
the same two violations. A second try kept the pin columns clear of the M5
supply straps, which had covered most pins of that bank; that moved the
bank to x = 38.772 um and gave 609 violations, all but five on M4 right
behind the pins. The pins then lay across an M5 track, so the router
dropped a via on nearly every pin.

The cause is the M5 track over a pin, not the straps. Every macro now
stands where its pin column lies midway between two M5 tracks (the pin
centre at 0.036 um plus a multiple of 0.048 um), so that no via fits on a
pin and each is left on M4. The bank stands at x = 38.472 um, the west
banks at 1.096 um, the table RAM at 19.768 um and the group's macros
moved by up to 0.022 um. Lanes 0 and 3 keep 1 um from the core edges.

+----------------------------------------+------------+---------------------+
| Run                                    | Bank 1 x   | Router violations   |
+========================================+============+=====================+
| First route                            | 38.448     | 2                   |
+----------------------------------------+------------+---------------------+
| Lane 0 1 um off the core edge          | 38.448     | 2                   |
+----------------------------------------+------------+---------------------+
| Pins clear of the M5 straps            | 38.772     | 609                 |
+----------------------------------------+------------+---------------------+
| Pins midway between M5 tracks          | 38.472     | 0                   |
+----------------------------------------+------------+---------------------+

The group routed clean in all three placements of its macros, and did
again with the rule. Whether the flow's KLayout deck agrees was not checked.
