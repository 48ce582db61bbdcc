revision B
commit a13f0878bb07cb839ec0904963ce3a257572b20b
layouts /work/rel22/build/revB
893923aef66511745b579e41cf04719ff1d120a2c22ebc002071aef4cd7951a9  mlse_group/mlse_group.gds
303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
b0052f423ca381c00c40a10ca22b2e8895511cda051dfcbf7c3dfd4f38f473cb  mlse_group/mlse_group.v
fcdf72b20aa3693352cc41581efd198ba374647d094f3700de653b553b70bbd4  mlse_group/mlse_group.spef
fcc4ae71c259abf9c243b971873e589c150c882bd73e76dea5b91cd1d7fe8333  mlse_group/mlse_group_slow.lib
6f37f59f3e7286e916abb5221cad20b9bb9b525ab1a920d369aa7346cd8cd522  mlse_group/mlse_group_typical.lib
80e6d1a40d88488c27ace394424436983230d4933f53c3d7e5a3b7d57414ce91  mlse_group/mlse_group_fast.lib
fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
71c31ddd24054188c8aee1f6552915c5d98ca5cd4365e34c63987fe96f0c9a7d  mlse_window/mlse_window.gds
d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
1d34d1039f597975cdcf8f4c9b3168e212c1f527f71c8c44a9d57ad731493e28  mlse_window/mlse_window.v
6a7ad8d82bb0be7e05a3a4d75329cf992bb5b01bdc73dc188aed28bdf1d59682  mlse_window/mlse_window.spef
12a154ae7b2e6dc10d88f3f1839a56eb8c49a08415821a21865e635eb898f4d7  mlse_window/mlse_window_slow.lib
68097baa6ef5a5efd6e2ec67a4fc82d407cfdff3f9f418d35793ca1438142c4b  mlse_window/mlse_window_typical.lib
207da2b84af301b7e11f34004b2bcf51619e008363cbce8e32458363b048246b  mlse_window/mlse_window_fast.lib
08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
6a4056665717fda89f74617495b4d5aedc449788d1d895391fd5e3a9915b16a7  mlse_slice/mlse_slice.gds
cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
686a04e5831e0370ae31421ce2299c8dbf1088aa3a3e8a17302edf88e3daafe3  mlse_slice/mlse_slice.v
5d30aa08be237c1849b14511feb6c5b60b21ce1b97f3ae06a66fc16fb42190d1  mlse_slice/mlse_slice.spef
7b0baed0bfa99ca191a88499f80aef6bc67d7cf4948b70c3212f1fda09106379  mlse_slice/mlse_slice_slow.lib
6f851f29f3023d34dc05bae8ffcfe92f5a25760afc926907a3f9c155f618b56c  mlse_slice/mlse_slice_typical.lib
81397052fbb4163211a06ac1132f3b142c131473e4a193e65d838b8478f9853b  mlse_slice/mlse_slice_fast.lib
34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc
