==============================================================================
 2026-12-22-mlse_group-route.rst  Hold margin lost in the detailed route
==============================================================================

The group met hold at FF by 11.6 ps on the global routes and by 4.4 ps on
the extracted wires of the detailed route, under the 10 ps margin kept for
the partitions' paths in flat timing:

::

  [INFO RCX-0910] Routed: setup slack 37.331, total 0.000, hold slack 4.429, pins at or over limits 0.
  [INFO RSZ-0046] Found 3 endpoints with hold violations.

The extracted scan wires are shorter than the estimates on the global
routes, so the scan paths lost hold slack. The route stage now repairs
setup and hold on the extracted wires and reroutes what changed, through
the router's own step for it (a hook of the flow).

+-------------------------------+-----------------+-----------------+
| Figure                        | Detailed route  | With the repair |
+===============================+=================+=================+
| Hold WNS at FF (ps)           | +4.4            | +13.0           |
+-------------------------------+-----------------+-----------------+
| Setup WNS at SS (ps)          | +37.3           | +37.3           |
+-------------------------------+-----------------+-----------------+
| Cells                         | 22,560          | 22,744          |
+-------------------------------+-----------------+-----------------+
| Router violations             | 0               | 0               |
+-------------------------------+-----------------+-----------------+

The repair added 184 hold buffers and resized 45 cells. The sign-off timing
of that layout read 44.7 ps of setup and 11.8 ps of hold slack.
