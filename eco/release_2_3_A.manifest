revision A
commit 8f3d835c266e680c7f619e8271eee95c80cbafcd
layouts build
96f8012f46a04d58ca6e56bf0bb37f3e9cb2ff1701053d7e417c5b3171dafca9  mlse_group/mlse_group.gds
d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
0f25f9ad0ce03cde998847030c7ae4b18cf2d48ea2122c8a061b14a133a96430  mlse_group/mlse_group.v
f620b318fbaaae3e54b8d4f74968aef37322bdc99869fdfb57e71143fc34af71  mlse_group/mlse_group.spef
97f5215ecd5dfc147de42f197107d87f4c8b795977aa437c64c9f4d85e1216e6  mlse_group/mlse_group_slow.lib
f5a2f00f6ba15b858b28a021a0d64e12f698ed6b4f44aeb621e667c245825755  mlse_group/mlse_group_typical.lib
5b0a05c61c4d7474e874fc0b1c519c79987b0b4985a9ac72d527fc00b842ab26  mlse_group/mlse_group_fast.lib
e574251cd586dd368bbcb14963afd85327ae0bdade314e2d7749c812d7fb9062  mlse_group/mlse_group_func.sdc
417e749e960249ef7672ac6b39c3e42021763022f330bba7dc859c3a9138e538  mlse_group/mlse_group_shift.sdc
5edc4d660935ac8fbc7b0b70f751e095ba826d517c8f911a48536761a38ae9d5  mlse_window/mlse_window.gds
d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
5315aee614b6baa4d5973a9fc30a0254afbe61e9800a9304ebc91f7038e78406  mlse_window/mlse_window.v
a5f642df878fe5865034c31c1aed9fa26082ec219470009b254b9d522c1f8ec9  mlse_window/mlse_window.spef
37526e3089200b509c6ce473f3876e177cf22540382b98f0bf5156b06213156c  mlse_window/mlse_window_slow.lib
f48d82f6c6a9a1096c77e7e8644d13f0f6f755f23f8b6f7a5e109451a1b21657  mlse_window/mlse_window_typical.lib
bfc61e32320156d0878e88790e9645bbcac51bad21bc648aa90b0c535914ddeb  mlse_window/mlse_window_fast.lib
5a7aaa072521ea665fba000fedc6fd8154135c75a78205a8a15ca7cbf1e46e8a  mlse_window/mlse_window_func.sdc
39e035b4e0cc35715ff60c43ad89ef080d27286cfda17cc7d41b15e8f611650b  mlse_window/mlse_window_shift.sdc
125baf92ccb10221ecc69b91687ae1aa67c7e05cce9328a1f5b611b1ee71aaf2  mlse_slice/mlse_slice.gds
63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
e6bbf5f051760697353e75cf6ec51f9cd1b18ccd6f801c0b004abc07e3f754d7  mlse_slice/mlse_slice.v
5e64f66e01fb7d7cbcc9a2fb10526c4588bec7f83f1aa45d2ead2a9a32b8f8d7  mlse_slice/mlse_slice.spef
44396b4bd7149e86f7789d387b0ed3d28ada73ef2d38f8fb894474c3291fe66d  mlse_slice/mlse_slice_slow.lib
3b72dc6688e197930b1f3f400a4e722470ec962667ec5a233d900aa5058c41c9  mlse_slice/mlse_slice_typical.lib
669c439ed4453d5d2a4cf36ce6254a8847608573bef38769c3dbcbd50f6f6b56  mlse_slice/mlse_slice_fast.lib
9429c4b1ff3daf9b175982fc50d7fee375f496189198796ba16fb1d13029bc59  mlse_slice/mlse_slice_func.sdc
2907febb4afba34a59bd4f91c8f55a59a5fa8c6fada5473a070d68eea4848332  mlse_slice/mlse_slice_shift.sdc
