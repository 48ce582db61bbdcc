revision A
commit 71430c70e4aee1e77a2c5ffa1481c8752d1ca135
layouts /var/cache/rel20/build
37c8c596bd0cd288f118753467f6d678ed99f16902cd0af0c2d7ba5e18dabed7  mlse_group/mlse_group.gds
d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
31881673a1d13e0fbafe942de99240831df17e88952bddf6ac53900e5e6d7eb3  mlse_group/mlse_group.v
0dd877b7924e8b44f122397d09b80e9994dd444e558a76b06b7e71829bab6489  mlse_group/mlse_group.spef
f14cf7ffd9aece5a290c2813eca2824d2b0e9a9c848eb7dd98e48c9de36c9d1c  mlse_group/mlse_group_slow.lib
5219e057b9c846c9614ddc9a37803c2395a82f2884b361d6f733a2d7859c00a2  mlse_group/mlse_group_typical.lib
0842ea8558bf5a7441a1e25a290fe4825ee7db136f25a0124bd5035d8f39b128  mlse_group/mlse_group_fast.lib
fb58d2e5e9c1eae8c5069bed9c3250825fa20d434f48b3db99e3d4db044b1f0f  mlse_group/mlse_group_func.sdc
7de0826512fc6e50be20b2f16a0e2ccfac37ab533d97d71ad6acfdac132549de  mlse_group/mlse_group_shift.sdc
91532569fb1554585071273a66147d82709c54a6d7374f12c51e716fd31bf08c  mlse_window/mlse_window.gds
d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
2d3788e4371cdb3cdb9b176d6a7b80576eb3d87460e09d33343cd10283fe59e5  mlse_window/mlse_window.v
1c28a54b489841954531add5d0e8735c01d6bcc08a761ab3e23fd7d5f8968d5b  mlse_window/mlse_window.spef
2df3e7caac671ab738fb78c925d95e6c4872dc7a4181940d425e53fe2fa8a2c4  mlse_window/mlse_window_slow.lib
fd46caf7bda4887751af65bd8615752a4dae4cf48cd122c76c4d7b326d033455  mlse_window/mlse_window_typical.lib
47145f466f21e5d9a23eac12ee2f1c1d796d143159b78edfbfba741796d82298  mlse_window/mlse_window_fast.lib
08e557d6228b53af5fbd0feac253533caee158055d5b2740e17bb2f2bae29464  mlse_window/mlse_window_func.sdc
de134be9e4e3d4c047f2af3c125c49d8a62f85a7d5e09b503d79762ec3264486  mlse_window/mlse_window_shift.sdc
f33e003cd5642c1c961f3b3d92bdaf19d08c1e170b2aace8ff6ebf2734f479f7  mlse_slice/mlse_slice.gds
63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
1d1b2720e516ed53305bfd29e3b7da48629eb1d6eb17b93f4878c0764ca8de39  mlse_slice/mlse_slice.v
74fe8682e9b8fb64250eed28a7bf1e626aa68673834f0f7f4e391c1442957de5  mlse_slice/mlse_slice.spef
e47c883c7f096b2a1a6bea9decd7fde0a7253b17f2b6b6c1f8a3edf7c9d912cb  mlse_slice/mlse_slice_slow.lib
ac6027707893fefcc5d68cb7da47270a61bfd57db6711a98d20c4e07a0c9793c  mlse_slice/mlse_slice_typical.lib
ce4c29e2e1ed8a2df5859fa9ef38790858b3b21850ad5770eb7f026712b2d0a5  mlse_slice/mlse_slice_fast.lib
34973476af7451ab4181b4c7ed250325777d4e5cdd7015c580de05147213a543  mlse_slice/mlse_slice_func.sdc
4f7e42d746f01c6688b10913ffb149ce80abfe5f56b48760440fe991c615c331  mlse_slice/mlse_slice_shift.sdc
