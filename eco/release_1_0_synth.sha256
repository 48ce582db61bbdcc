# Netlists of synthesis of release 1.0 (clean build of commit 384ffc3), paths in the build folder
aaa472891e2d3cac596db2eb53ed58af4524308543642fe3adbbe44d2122975b  mlse_group/synth.v
45c7ebfb5e15630b7a18c24944ced742a6181a306a0c610793e3db8d2708a536  mlse_window/synth.v
249851c529fbc6b5f83cb7ed7df01978a9ca529615f9265440ab6adba7ec07dc  mlse_slice/synth.v
