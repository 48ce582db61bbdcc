revision B
commit 71430c70e4aee1e77a2c5ffa1481c8752d1ca135
layouts /var/cache/rel20/build/revB
904f97b665d11a78f1ff7cf0cdd547e594b25ebb889586783bdf7e9ebff06d3a  mlse_group/mlse_group.gds
303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
b0052f423ca381c00c40a10ca22b2e8895511cda051dfcbf7c3dfd4f38f473cb  mlse_group/mlse_group.v
fcdf72b20aa3693352cc41581efd198ba374647d094f3700de653b553b70bbd4  mlse_group/mlse_group.spef
fcc4ae71c259abf9c243b971873e589c150c882bd73e76dea5b91cd1d7fe8333  mlse_group/mlse_group_slow.lib
6f37f59f3e7286e916abb5221cad20b9bb9b525ab1a920d369aa7346cd8cd522  mlse_group/mlse_group_typical.lib
80e6d1a40d88488c27ace394424436983230d4933f53c3d7e5a3b7d57414ce91  mlse_group/mlse_group_fast.lib
fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
fb2193060f2fd79750c26e80e9ca65a036a9cb2e40865c1e470360a8d33f47e1  mlse_window/mlse_window.gds
d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
1d34d1039f597975cdcf8f4c9b3168e212c1f527f71c8c44a9d57ad731493e28  mlse_window/mlse_window.v
6a7ad8d82bb0be7e05a3a4d75329cf992bb5b01bdc73dc188aed28bdf1d59682  mlse_window/mlse_window.spef
12a154ae7b2e6dc10d88f3f1839a56eb8c49a08415821a21865e635eb898f4d7  mlse_window/mlse_window_slow.lib
68097baa6ef5a5efd6e2ec67a4fc82d407cfdff3f9f418d35793ca1438142c4b  mlse_window/mlse_window_typical.lib
207da2b84af301b7e11f34004b2bcf51619e008363cbce8e32458363b048246b  mlse_window/mlse_window_fast.lib
08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
322ddb235e55a7bc606275e49180e0be0eaf0633ad9e649978494dc2c928dcce  mlse_slice/mlse_slice.gds
cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
b37391fd66777c74a9834bc090afedff13a7ce98a9d7dd6f7630d7f5387dce95  mlse_slice/mlse_slice.v
79a33649638be6c93c8808fbe99eab2cc2ac4eca8fcd7b55d25096ed05809c49  mlse_slice/mlse_slice.spef
9a7ffc16ee260d79cf56fbf9b7e12ff543185b77a139d51b87af8477eada1445  mlse_slice/mlse_slice_slow.lib
7419d1e201e5a108328cd0998aaff0b61fcde44b74cfd6aff0f4e2ef71fafa56  mlse_slice/mlse_slice_typical.lib
c3fff691b98a017865850505d6e2ee38ed64d5f39206019db548f589eb75800d  mlse_slice/mlse_slice_fast.lib
34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc
