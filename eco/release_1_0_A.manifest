# Release 1.0 hand-off of revision A, as make handoff wrote it (MANIFEST of the clean build of commit 384ffc3)
revision A
commit 384ffc33058de25974fb67e0ad9683d1d4e32401
layouts /work/rel/build
7a33f5d2bff7b2516ae848c062b4c44ccabc829bb34093101361df3a55c48b9d  mlse_group/mlse_group.gds
d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
a8fe7dc8653eb763c055b3699ac2ee8946dc7dd45d10b141c4d5b937ebf77176  mlse_group/mlse_group.v
96a71923154a26cd3bd15abb824a3a0b8e4f82b987e57cd52489750cc12ae15e  mlse_group/mlse_group.spef
2bca84af092ef7fb538ab20687ceaf2e2afc6775623728e337ac82c79a78b84d  mlse_group/mlse_group_slow.lib
c677f12d3d80bc885733b809b989b759905f78848a9185aeabc342fa80d365b2  mlse_group/mlse_group_typical.lib
f6dc86910ecf8678126f6b7ab5609e5be2160d76df2dacbe62df0770e44aee3b  mlse_group/mlse_group_fast.lib
47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
746bb769217ecbf1fea4f4032ceb1054e1f8efa1f63967fc81f200b90ccbcef7  mlse_window/mlse_window.gds
d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
77512589d462595ef68f5f774cdb2cec2e1c62f7e551cfb1776b85c5bb752260  mlse_window/mlse_window.v
493010b9a06759196690e6dabf59210f38245ebb3cc6f4fac9aee540701e021b  mlse_window/mlse_window.spef
dba47c7e59fd5c870ff939a161ede0b528ca142a0989b272cc3c6df2d1016586  mlse_window/mlse_window_slow.lib
203f09802afdc58240fdb838f5de5466b4a461dce1dba500e53f3656c652cb12  mlse_window/mlse_window_typical.lib
51e3a08e9f82793caf0bba71c6c1b540ba786326720bed7de142b9c3985966ef  mlse_window/mlse_window_fast.lib
8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
054950d6f53e62b9c278a5ab0dcbc29ac7d76e623d476bb88d6e2134f0c7dc4b  mlse_slice/mlse_slice.gds
63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
e146afddc23660ea2a57f307398188acc002acb9ea656f6f22d99fa4f5e3d984  mlse_slice/mlse_slice.v
8a2ca17f3bcd8298abe10ba158fbcf8c190eab7f6d68282aa7100266ff883d6c  mlse_slice/mlse_slice.spef
1c025bb6676802da1ea223992cbb349bd808ef4a54916ee1364af3d7e4ef1dc9  mlse_slice/mlse_slice_slow.lib
2d7bfb13fbbcdb1cb0291044b25a0eb27538127deff95e86871b6e6babd45e94  mlse_slice/mlse_slice_typical.lib
8f795f8068689e187ae476ee2a0c79d65f7d1d5ecf180647bd4bf7a20f0ea633  mlse_slice/mlse_slice_fast.lib
1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc
