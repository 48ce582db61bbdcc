revision A
commit f7b3d8131795314bf50c318c9f0ad1b6071ddee5
layouts /var/cache/rel21/build/eco
218af83c8ec8276ad2a3cc273b133ca10ee7dbf9b71a8ca3082329ef11e15d12  mlse_group/mlse_group.gds
d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
31881673a1d13e0fbafe942de99240831df17e88952bddf6ac53900e5e6d7eb3  mlse_group/mlse_group.v
0dd877b7924e8b44f122397d09b80e9994dd444e558a76b06b7e71829bab6489  mlse_group/mlse_group.spef
f14cf7ffd9aece5a290c2813eca2824d2b0e9a9c848eb7dd98e48c9de36c9d1c  mlse_group/mlse_group_slow.lib
5219e057b9c846c9614ddc9a37803c2395a82f2884b361d6f733a2d7859c00a2  mlse_group/mlse_group_typical.lib
0842ea8558bf5a7441a1e25a290fe4825ee7db136f25a0124bd5035d8f39b128  mlse_group/mlse_group_fast.lib
fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
77b3b22f97c27a509c0866177e6e5884bfe920c3f1e123ac32867495baec4840  mlse_window/mlse_window.gds
d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
2d3788e4371cdb3cdb9b176d6a7b80576eb3d87460e09d33343cd10283fe59e5  mlse_window/mlse_window.v
1c28a54b489841954531add5d0e8735c01d6bcc08a761ab3e23fd7d5f8968d5b  mlse_window/mlse_window.spef
2df3e7caac671ab738fb78c925d95e6c4872dc7a4181940d425e53fe2fa8a2c4  mlse_window/mlse_window_slow.lib
fd46caf7bda4887751af65bd8615752a4dae4cf48cd122c76c4d7b326d033455  mlse_window/mlse_window_typical.lib
47145f466f21e5d9a23eac12ee2f1c1d796d143159b78edfbfba741796d82298  mlse_window/mlse_window_fast.lib
08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
4b2edd4bbd670e4f0cd4e817de7ce9d9e6e3f606befd9f8e48088c2e27a31449  mlse_slice/mlse_slice.gds
63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
cf747f068f6dca376c8485f574cdb96317d337f1fd9ee7f3c62c0b9d6e98771a  mlse_slice/mlse_slice.v
bbb8ee7a5d8982a8f42d0eb8e75577dfa3e6ad4bbc68f38386dc00a75f1bff7b  mlse_slice/mlse_slice.spef
fae072d776374e6e51b1c544ee69a266585bee9f9544ac5325463f541e9e531d  mlse_slice/mlse_slice_slow.lib
cb7976c25339ca535aee3ff13e512c18043f21001ea85c5f72bd0f9ab0c38c49  mlse_slice/mlse_slice_typical.lib
ee8cc2c4c361f6ffec77ca827b96601d5f6f2737ab8491d1615d135a5725f000  mlse_slice/mlse_slice_fast.lib
34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc
