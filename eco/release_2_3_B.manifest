revision B
commit 8f3d835c266e680c7f619e8271eee95c80cbafcd
layouts build/revB
ab72a11a819ac0c4fae35f62539d995c5fa20d2fca0419c5588b323b1ee44804  mlse_group/mlse_group.gds
303e29c0dacf3297b7bbb130d04430333dbd081f8a97ba1309d1278edd94780c  mlse_group/mlse_group.lef
05dfaa9fbf4479f46cb3026b5d6c12b3dd0a561e57f1dccc5ec6961e6f9217b1  mlse_group/mlse_group.v
24bfad2525641ba849e09f3ae61a974d331346bb2e4562083fbb038e4efdf255  mlse_group/mlse_group.spef
83dc5ed5a3a21c86ba3d48b3ff077b8b33c62f165f56e7d3bb440d88b502b35f  mlse_group/mlse_group_slow.lib
e628f2ed6b488dfbc98009ba9c1f6412f92378518f3f53c4aa4c3b47c4641c92  mlse_group/mlse_group_typical.lib
497eb45ec2fa6baa5aacf48ac35f5d6709de1e1c3c224671ca6ffad7bdf4ee41  mlse_group/mlse_group_fast.lib
e574251cd586dd368bbcb14963afd85327ae0bdade314e2d7749c812d7fb9062  mlse_group/mlse_group_func.sdc
417e749e960249ef7672ac6b39c3e42021763022f330bba7dc859c3a9138e538  mlse_group/mlse_group_shift.sdc
adf56eb24581afa863285b2591c63ac62bb3358270fbda7ab7242ee11d0ebb80  mlse_window/mlse_window.gds
d05b44f03a758b1f89c2e154ca663dc90a1f7caae1e114daf63dceb5b9809540  mlse_window/mlse_window.lef
39c7eb4a6875ce50b8a4064f2f239d427a7007d5c2c41e9a1de57e2189d54023  mlse_window/mlse_window.v
24201babe4e7a6e4b2243e0aab40998f368c9d57edefd13041f2bf300f8556f2  mlse_window/mlse_window.spef
4aa77a254c6c4bb89c8a97c33486148c121998159bd4dafdec9fdc93e7863fc3  mlse_window/mlse_window_slow.lib
c8c9255ccac2692adb078688846764be61b87c7af5cab8ddadc96dce4309803a  mlse_window/mlse_window_typical.lib
559607543c9a564303e799fbdc2ef3b3a95d9185e9ced135850a1877a3c1a732  mlse_window/mlse_window_fast.lib
5a7aaa072521ea665fba000fedc6fd8154135c75a78205a8a15ca7cbf1e46e8a  mlse_window/mlse_window_func.sdc
39e035b4e0cc35715ff60c43ad89ef080d27286cfda17cc7d41b15e8f611650b  mlse_window/mlse_window_shift.sdc
24ee1439c18bdbfa9b4a5c5f3cd3affc9628e3bc15d168ad03eb29946dcb8435  mlse_slice/mlse_slice.gds
cad503dd8721ef3e37be1fc2c50a83a5449d28028e640e1f034e7383d715d8f4  mlse_slice/mlse_slice.lef
5e89d48a95b363f06b9d148f7e7b256ef9fc50aaebf94479d33deb660ac84247  mlse_slice/mlse_slice.v
06889dcef21d3f4e6b603dc1e5af9c0e103c438c77d6b626cd320eda2132fd62  mlse_slice/mlse_slice.spef
7028b475f903466f4a02e417435ef4656b51a1f6ffd62e3c9fd8cc11bb118e44  mlse_slice/mlse_slice_slow.lib
12344d0c64ebf9385d5deb479917fb50bb5fc20528cb4f6fd34dcaa6a2bf89b1  mlse_slice/mlse_slice_typical.lib
33c6ab1e799b4e85c57296176d4e08bec82da46759c49b186012203ef383e589  mlse_slice/mlse_slice_fast.lib
9429c4b1ff3daf9b175982fc50d7fee375f496189198796ba16fb1d13029bc59  mlse_slice/mlse_slice_func.sdc
2907febb4afba34a59bd4f91c8f55a59a5fa8c6fada5473a070d68eea4848332  mlse_slice/mlse_slice_shift.sdc
