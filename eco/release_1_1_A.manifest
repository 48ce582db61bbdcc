# Release 1.1 hand-off of revision A, as make eco-handoff wrote it (MANIFEST of the clean build of commit 822e380)
revision A
commit 822e3803c6a202a518cc21b4f4cc44388894ad28
layouts /work/rel11/build/eco
febb676db180a40eaa8338118608eb54ab524638fc0bbf578d1c9ed111d56648  mlse_group/mlse_group.gds
d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
a8fe7dc8653eb763c055b3699ac2ee8946dc7dd45d10b141c4d5b937ebf77176  mlse_group/mlse_group.v
96a71923154a26cd3bd15abb824a3a0b8e4f82b987e57cd52489750cc12ae15e  mlse_group/mlse_group.spef
2bca84af092ef7fb538ab20687ceaf2e2afc6775623728e337ac82c79a78b84d  mlse_group/mlse_group_slow.lib
c677f12d3d80bc885733b809b989b759905f78848a9185aeabc342fa80d365b2  mlse_group/mlse_group_typical.lib
f6dc86910ecf8678126f6b7ab5609e5be2160d76df2dacbe62df0770e44aee3b  mlse_group/mlse_group_fast.lib
47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
9d846351988007f51f16755fe7999a21e9422731f5c956f3746ad7d5755850bf  mlse_window/mlse_window.gds
d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
77512589d462595ef68f5f774cdb2cec2e1c62f7e551cfb1776b85c5bb752260  mlse_window/mlse_window.v
493010b9a06759196690e6dabf59210f38245ebb3cc6f4fac9aee540701e021b  mlse_window/mlse_window.spef
dba47c7e59fd5c870ff939a161ede0b528ca142a0989b272cc3c6df2d1016586  mlse_window/mlse_window_slow.lib
203f09802afdc58240fdb838f5de5466b4a461dce1dba500e53f3656c652cb12  mlse_window/mlse_window_typical.lib
51e3a08e9f82793caf0bba71c6c1b540ba786326720bed7de142b9c3985966ef  mlse_window/mlse_window_fast.lib
8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
9eaad291fc0684b6178582b7262238f485125e04d577999091453463b3e6d2e0  mlse_slice/mlse_slice.gds
63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
b12ad4a89825a96fd417cd2b169bb70fd3aad16cfdc9ef13de67a92c019be5e0  mlse_slice/mlse_slice.v
399f006e4ab89fd2a6818246b3f91bb12f15193de608c4919afa014288e7cf14  mlse_slice/mlse_slice.spef
830a0ba43f7aca6d1dd4d3893a490bca9acfae11a116b53c535771cfa09e6e38  mlse_slice/mlse_slice_slow.lib
cf211024e305269ca1621cdfeb56b98f901fa0fa5101ead7d57143296013b64e  mlse_slice/mlse_slice_typical.lib
33d099ff868e2e3387460eb89ad2c8baeb4567d4a31ffa53e39af44cc4b74b1c  mlse_slice/mlse_slice_fast.lib
1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc
