# Release 1.2 hand-off of revision B, as make handoff wrote it (MANIFEST of the clean build of commit fdc346e)
revision B
commit fdc346e7f33841f773bfebc90f0638590270ba23
layouts /var/cache/rel12/build/revB
4ee948153fb07470a75bf233fb574e0f1e4be1cf555f64c770a69b5b17d92565  mlse_group/mlse_group.gds
303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
0b8c464d37668facd83ed415a76350c8179fe574b4b25b3e8144605e7000596a  mlse_group/mlse_group.v
470c1df76fc74ef97b77e61de5f345d3d74ef676e4340832c634551378355461  mlse_group/mlse_group.spef
616f8059e1ca15da2576519ef8e3b9824241ff48332c556f8261b1c636f343c7  mlse_group/mlse_group_slow.lib
ea58710d64f9b7273ee1444ea87841c7f8c5fd7eb03a09dea72223f6dec0aaa3  mlse_group/mlse_group_typical.lib
db0e4c055301d6f35d9060eb7df729d47e8cf7172c6e24195da33948a348f4a2  mlse_group/mlse_group_fast.lib
47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
8fafedb13d0fb581d66b5be9683651b8de4e99efa3508d523d25ade03c5b7fa4  mlse_window/mlse_window.gds
d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
ccb4ba1bea785f8a9261185721485d26a577c8acc40be94ff744cf742f0b73e6  mlse_window/mlse_window.v
9af7d78d16d64db0ed4c4101573b04cc7d6cc678039a25419d963dbe4c71cdbd  mlse_window/mlse_window.spef
9557d5f55bba910a74c38480ba881ed1fbba30a28e4fd51ddcc6cd0c32b93697  mlse_window/mlse_window_slow.lib
0b7887f0387d7aed4dc2bcc7ab58b80582e04cd43f816dde1b11798e510aa139  mlse_window/mlse_window_typical.lib
927c2ed3f88fc4d435eb67240879ff2b48a480737dd0ab5d9cb75cc51010c4a4  mlse_window/mlse_window_fast.lib
8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
5086f016ffa263adc959ac924b0ed5fde49229e667ca4ad37e52b6c388bd89be  mlse_slice/mlse_slice.gds
cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
61f4ca4928f4fcad25f8c1068680a6a0f504b4e8683c2be9daa5713ca8419e08  mlse_slice/mlse_slice.v
628a7b4a219aef696c568d81efac0cf411331d863715e59f187ec5214842319d  mlse_slice/mlse_slice.spef
40dd059e0b3d6a97434543ce9b31f18e78bba84c33ecbda9d8446783a000f3ad  mlse_slice/mlse_slice_slow.lib
29d60b2ce1ce28725d818fa5e0b97a04cdc0feaa9434ac9b209799ddf2394263  mlse_slice/mlse_slice_typical.lib
4e1416c6e143d125dac772796c1a5123cd71ffd4e72600bee7e28a7b4d5d3165  mlse_slice/mlse_slice_fast.lib
1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc
