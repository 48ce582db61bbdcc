# Release 1.0 hand-off of revision B, as make handoff wrote it (MANIFEST of the clean build of commit 384ffc3)
revision B
commit 384ffc33058de25974fb67e0ad9683d1d4e32401
layouts /work/rel/build/revB
42fdbe29b535abde8a23a7ac0ce335fd7691c87105fcadfeca161b9b170591b6  mlse_group/mlse_group.gds
303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
db3f45130a492b8950c27976cee2de1e44da14fa23fd1cbf83fc5efb13aa2ccd  mlse_group/mlse_group.v
e6eb21995594acfb0919bb669b3478ab08f8862e2929d897d84ab589dce9341a  mlse_group/mlse_group.spef
c48fee366c1cd128aa3f3164407633ce56f28e0a85421a5e27fa01bf0b9a1686  mlse_group/mlse_group_slow.lib
5e8f1ca55d17c40a71f40dfb9ec8b0088eabb66469e3b4fc232e4e849f5b61a6  mlse_group/mlse_group_typical.lib
97757456e1f469df163aacbf066e0956a7a68dbee295746a8b2f9713d174cd87  mlse_group/mlse_group_fast.lib
47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
ab5f1222cb7d95832dc0d454a08b7c3f38c8c1828ac0c90f0fffff7eecc98839  mlse_window/mlse_window.gds
d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
d5fb2c8cc669f253be7bbec625ed07fbf9cd0d0aca1da34342e48a501f85e045  mlse_window/mlse_window.v
beb7fb793a6c2f1fcc78e707049fd739812f4b34986683bbd998cdd0c9e75dde  mlse_window/mlse_window.spef
7a13d5a56ce852ac5b375ee0a6f297a13c9a0b117ce2e10e8bde374ca08149cb  mlse_window/mlse_window_slow.lib
c5bc584b96b239bc2a78a1c8d77368f4b7fd39755cdeebe93e4dec01899a2a32  mlse_window/mlse_window_typical.lib
acd28d42762449153a7c1227c23a4b6b1e30c3e29f2b1666c939b69075beb31e  mlse_window/mlse_window_fast.lib
8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
fdb70171e851cbc58c0a8dcb318f9df26b755a92fa7bbdd197121c7b9f2b2ba9  mlse_slice/mlse_slice.gds
cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
b6f2cf4dae8c53c6c633681096de3d406d325f0f845ea9cb6a8fc184a59df85c  mlse_slice/mlse_slice.v
ec2e723e04216d6aafcc76038e31391d5d03a2b6b281ce5c0076968b83807a7b  mlse_slice/mlse_slice.spef
9cd3326345d63eb1d4bd2cb028eb3a75de42ca47715f4bb4b3cbd93ca48bed2e  mlse_slice/mlse_slice_slow.lib
3ae2bafdaa71811261d7e8a1578f6159329f5fc16551f6f871dd27c669dc6cf4  mlse_slice/mlse_slice_typical.lib
2a81e806228a4b2c033b85da03e8dba65fc8f5577bfd64e751ffb760310378ce  mlse_slice/mlse_slice_fast.lib
1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc
