revision A
commit a13f0878bb07cb839ec0904963ce3a257572b20b
layouts /work/rel22/build
1658b42e1eef1d9e8973fc5219449c6f0ede3c1217933c0e42fcbe898cfe2b55  mlse_group/mlse_group.gds
d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
31881673a1d13e0fbafe942de99240831df17e88952bddf6ac53900e5e6d7eb3  mlse_group/mlse_group.v
0dd877b7924e8b44f122397d09b80e9994dd444e558a76b06b7e71829bab6489  mlse_group/mlse_group.spef
f14cf7ffd9aece5a290c2813eca2824d2b0e9a9c848eb7dd98e48c9de36c9d1c  mlse_group/mlse_group_slow.lib
5219e057b9c846c9614ddc9a37803c2395a82f2884b361d6f733a2d7859c00a2  mlse_group/mlse_group_typical.lib
0842ea8558bf5a7441a1e25a290fe4825ee7db136f25a0124bd5035d8f39b128  mlse_group/mlse_group_fast.lib
fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
7d3a380d43438414b5334c27bc95eb3bc9774307e43b649ad29b14f10d885831  mlse_window/mlse_window.gds
d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
2d3788e4371cdb3cdb9b176d6a7b80576eb3d87460e09d33343cd10283fe59e5  mlse_window/mlse_window.v
1c28a54b489841954531add5d0e8735c01d6bcc08a761ab3e23fd7d5f8968d5b  mlse_window/mlse_window.spef
2df3e7caac671ab738fb78c925d95e6c4872dc7a4181940d425e53fe2fa8a2c4  mlse_window/mlse_window_slow.lib
fd46caf7bda4887751af65bd8615752a4dae4cf48cd122c76c4d7b326d033455  mlse_window/mlse_window_typical.lib
47145f466f21e5d9a23eac12ee2f1c1d796d143159b78edfbfba741796d82298  mlse_window/mlse_window_fast.lib
08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
d4bb6c7f3ff2e64537f2ee9ef00e3edfab6926d0e1ee9882205de00eac067b27  mlse_slice/mlse_slice.gds
63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
8be442a5deb31a892fa237c6dbea4d05bfad6ab0802302ff14b06b4b0e3cf898  mlse_slice/mlse_slice.v
59270621f6d6a013ad307dc85453666565330dcd30351e745431603511b16e06  mlse_slice/mlse_slice.spef
38eda3ee2fa29452aa4f05b3a0300713c21aaa24b60e2aaa992a1a981451dbd7  mlse_slice/mlse_slice_slow.lib
2d94ac60b296e3be9f246702f79c4ab900d8e7d7540d22962c0019aaa36c0a7e  mlse_slice/mlse_slice_typical.lib
1351e3472ff400b720a93af50f349a905517933a67f432055fd3225119ed1055  mlse_slice/mlse_slice_fast.lib
34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc
