# Release 1.1 hand-off of revision B, as make eco-handoff wrote it (MANIFEST of the clean build of commit 822e380)
revision B
commit 822e3803c6a202a518cc21b4f4cc44388894ad28
layouts /work/rel11/build/revB/eco
d61d73c84f79913fe4a6454f3f9a144c67496b4401db85edd5c66d5f731468c4  mlse_group/mlse_group.gds
303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
db3f45130a492b8950c27976cee2de1e44da14fa23fd1cbf83fc5efb13aa2ccd  mlse_group/mlse_group.v
e6eb21995594acfb0919bb669b3478ab08f8862e2929d897d84ab589dce9341a  mlse_group/mlse_group.spef
c48fee366c1cd128aa3f3164407633ce56f28e0a85421a5e27fa01bf0b9a1686  mlse_group/mlse_group_slow.lib
5e8f1ca55d17c40a71f40dfb9ec8b0088eabb66469e3b4fc232e4e849f5b61a6  mlse_group/mlse_group_typical.lib
97757456e1f469df163aacbf066e0956a7a68dbee295746a8b2f9713d174cd87  mlse_group/mlse_group_fast.lib
47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
9c2097d3ae20ce1002107e6114642e21d21346f40297af676476b4b96164e309  mlse_window/mlse_window.gds
d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
d5fb2c8cc669f253be7bbec625ed07fbf9cd0d0aca1da34342e48a501f85e045  mlse_window/mlse_window.v
beb7fb793a6c2f1fcc78e707049fd739812f4b34986683bbd998cdd0c9e75dde  mlse_window/mlse_window.spef
7a13d5a56ce852ac5b375ee0a6f297a13c9a0b117ce2e10e8bde374ca08149cb  mlse_window/mlse_window_slow.lib
c5bc584b96b239bc2a78a1c8d77368f4b7fd39755cdeebe93e4dec01899a2a32  mlse_window/mlse_window_typical.lib
acd28d42762449153a7c1227c23a4b6b1e30c3e29f2b1666c939b69075beb31e  mlse_window/mlse_window_fast.lib
8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
84727b898bf536c0d5228751fd4ba7b4f814a46713a374e9555c73243fedcc8f  mlse_slice/mlse_slice.gds
cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
687ba8b8c2aaea0629376bca6f5189450eec38959edd97f00e5daa0c84a3c353  mlse_slice/mlse_slice.v
337529be9466545057b9d505e2662b200c85072cdf30ad72deae58fd6f962e08  mlse_slice/mlse_slice.spef
aa31e8a4e2d513fc7ea6d45b23dfcef55c952f3bde4fedb1849f3ed0f24ab204  mlse_slice/mlse_slice_slow.lib
eeb10c0eeb1d775905714dffb8781a7fef2b13ed04fb80cb2b2cec6906454448  mlse_slice/mlse_slice_typical.lib
cd9c90a7bc3d62e2d12ca78b119a6a0cc2919b5d9eb2d28576334af33d9dbaeb  mlse_slice/mlse_slice_fast.lib
1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc
