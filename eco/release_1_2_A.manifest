# Release 1.2 hand-off of revision A, as make handoff wrote it (MANIFEST of the clean build of commit fdc346e)
revision A
commit fdc346e7f33841f773bfebc90f0638590270ba23
layouts /var/cache/rel12/build
1e70ffc394396fd150de1d28b42091d4eab65ad9a3fb771478b86d08e123dbf3  mlse_group/mlse_group.gds
d3bb468b6b83e875c7b484a2686d88fbb62e6629f7838c43f656fc790780ed65  mlse_group/mlse_group.lef
59179ba26e215c20d3925e46b0314d92c61f0739400066e46156dc09f5d8e67a  mlse_group/mlse_group.v
830fd7863b42a9cd287e8d31c6cef0b4716b24a9506a9037d22635e25e52cdf7  mlse_group/mlse_group.spef
ae4d3711c79eaed92f3ffc53cb852848924fc9fe5dc90c88bede16d4b7cf60c1  mlse_group/mlse_group_slow.lib
5ceb8a9c4767e737c9e05c04151ee639e17d7060b395d61039b470b43311f451  mlse_group/mlse_group_typical.lib
a0c2d7d4beb676b98231797425c30be8951ae8790075c334ec13be3505f0c511  mlse_group/mlse_group_fast.lib
47db7ed5647e53d3b6190a6ab6050ad61c2e3c4ffa6902266088f34e86d3515b  mlse_group/mlse_group_func.sdc
966bc4503a1c42198b32fd8fcc7b506c38e87c1a71f02bdf88e4123eefcac375  mlse_group/mlse_group_shift.sdc
35fdd38a63d995271bb90c9994748508a3c3d2c84605168a18fa042e58e8c613  mlse_window/mlse_window.gds
d5a01001f94fb74454945cacf47f1fc5ac1d6002d359ecd4b9181bfb84a8f564  mlse_window/mlse_window.lef
6bfb5fbee3ca4b171cd7b2eb87522a863fba4fe38b20c58ebd1b47a4ba4b3d00  mlse_window/mlse_window.v
750430a78e94b71995f6a29efe5c7ba47d43526a6c618efc58f859d4670d3015  mlse_window/mlse_window.spef
5a4fe94fb80a19c6763613f1d2c21996ff742ba33ff17a27ea5839d7abe6d55f  mlse_window/mlse_window_slow.lib
c46cbe8c1ea52e5fe347fa791a216477a03227f0a2c88e10cfa9e33664063d5c  mlse_window/mlse_window_typical.lib
fcce6feec0faa48b9cb84f66379b57be3b967482aa9d87533322b1cd9ccc6c3b  mlse_window/mlse_window_fast.lib
8f28e679350b02d1b5bcac47ead283b820394a11eb5b2ffbf4b45a1642cff211  mlse_window/mlse_window_func.sdc
78243203bf5b7c00bc5d9c470b67857c4dea48dc1d7a92f5ed6e019d4e66d39e  mlse_window/mlse_window_shift.sdc
a7898c8319aa2846c8d1de73bbb8198c4e4fa256b94f0f133f4c2a90a5ee838b  mlse_slice/mlse_slice.gds
63b408c1b0f519c3d5eb9b59508ee0147a66db8123216aadf20ab0b6fc070d41  mlse_slice/mlse_slice.lef
c5a0e6cd2185ca442eb2c9179abcf1c38d189a6242d78fc8ea5d4f9c51b3d420  mlse_slice/mlse_slice.v
aca58c3e996f7fdfe295e960a121b9cac8da3184cd682e45a8c2dc03231418ce  mlse_slice/mlse_slice.spef
56fdf668338dc35ce9241bd65a693feaa50afc9c1c8b8f03764440977f894abe  mlse_slice/mlse_slice_slow.lib
aa6f00efaf2bc5f88fea8b5fa4d2c01653bb5d279cefa4109d4729ec51f5acfd  mlse_slice/mlse_slice_typical.lib
c1441ce8605930589bb645a6959cc444bf66343b67f65fff2f376ea3baa1cace  mlse_slice/mlse_slice_fast.lib
1649c0855da2f22e15dac51d8a000e951015a9156c3c11b6e31c9afb9317df59  mlse_slice/mlse_slice_func.sdc
b8c002286473a12b1851fdd3c97a68f849cf0910211476fdc5a835f1e22224ec  mlse_slice/mlse_slice_shift.sdc
