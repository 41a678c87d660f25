diff -ruN orig/tests/cases/README.rst edit/tests/cases/README.rst
--- orig/tests/cases/README.rst	2026-12-23 15:29:08.446229071 +0000
+++ edit/tests/cases/README.rst	2026-12-23 15:29:08.470831762 +0000
@@ -6,3 +6,8 @@
 model or a case changes, and must not be edited by hand. ``python3 -m model.selftest
 tests/cases`` checks the model's encoder against its decoder and reports any file that
 differs from what the generator writes today.
+
+The ``align_*`` folders belong to the eco1 revision. They are written by
+``python3 -m model.cases --revision eco1 tests/cases``, which also writes the
+base folders unchanged, and ``python3 -m model.selftest --revision eco1
+tests/cases`` checks them with the revision's model.
diff -ruN orig/tests/cases/align_ops/meta.hex edit/tests/cases/align_ops/meta.hex
--- orig/tests/cases/align_ops/meta.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_ops/meta.hex	2026-12-23 15:54:16.990177678 +0000
@@ -0,0 +1,7 @@
+00000042
+000000d8
+000000a8
+00000001
+00000000
+00000002
+00000000
diff -ruN orig/tests/cases/align_ops/ops.hex edit/tests/cases/align_ops/ops.hex
--- orig/tests/cases/align_ops/ops.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_ops/ops.hex	2026-12-23 15:54:16.991039411 +0000
@@ -0,0 +1,216 @@
+82f000440000002e
+81000044000b6c3e
+82f0002000000029
+810000200e71803b
+82f0008200000041
+810000820e3a00e8
+82f0003c0000003c
+8100003c09ba02e8
+82f000fd0000004a
+810000fd099b5184
+82f000e60000007e
+810000e607f5e046
+82f000f10000002f
+810000f10be20388
+82f000c200000000
+810000c20fbdb725
+82f0006b00000040
+8100006b05573b26
+82f0003000000001
+810000300eb4e2c0
+82f000f900000011
+810000f904dc0370
+82f0000e00000041
+8100000e06babfd9
+82f000c70000007c
+810000c70ea98803
+82f000dd00000007
+810000dd082ee572
+82f0000100000000
+81000001087fc63f
+82f000e400000041
+810000e4052c00b0
+63f0000000004400
+63f0000000002001
+63f0000000008202
+63f0000000003c03
+63f000000000fd04
+63f000000000e605
+63f000000000f106
+63f000000000c207
+a2f0000000000000
+a100000000000001
+13f0000000000028
+23f0000000000002
+13f0000000000099
+23f0000000000004
+13f000000000002c
+23f0000000000004
+13f0000000000082
+23f000000000000b
+13f0000000000058
+23f0000000000001
+13f000000000001d
+23f0000000000085
+13f00000000000d1
+23f000000000008d
+13f000000000005d
+23f0000000000009
+13f00000000000e6
+23f000000000008c
+13f00000000000a7
+23f000000000000f
+13f0000000000015
+23f0000000000008
+13f000000000007c
+23f000000000008e
+33f0000000000000
+23f0000000000086
+13f0000000000041
+23f0000000000005
+13f000000000001a
+23f000000000000a
+13f0000000000010
+23f0000000000005
+13f00000000000a6
+23f0000000000007
+13f0000000000041
+23f0000000000007
+13f000000000003b
+23f0000000000002
+13f00000000000f1
+23f0000000000006
+13f0000000000024
+23f000000000000b
+13f0000000000065
+23f0000000000000
+13f00000000000e8
+23f0000000000004
+13f00000000000a9
+23f0000000000009
+13f00000000000e8
+23f000000000000f
+13f0000000000083
+23f0000000000006
+13f0000000000030
+23f0000000000008
+13f000000000006e
+23f0000000000003
+13f00000000000bb
+23f0000000000005
+33f0000000000000
+23f0000000000000
+33f0000000000000
+23f0000000000000
+43f0000000000017
+53f0000000000000
+23f0000000000008
+33f0000000000000
+43f0000000000004
+23f0000000000000
+53f0000000000000
+13f00000000000a2
+33f0000000000000
+43f0000000000002
+43f0000000000013
+23f0000000000000
+53f0000000000000
+a2f0000000000000
+a100000000000001
+23f000000000000b
+23f0000000000004
+23f000000000008f
+13f0000000000095
+23f0000000000087
+23f0000000000007
+23f0000000000002
+13f00000000000cf
+23f000000000000f
+13f0000000000000
+13f0000000000046
+23f0000000000000
+13f0000000000000
+23f0000000000001
+13f00000000000f6
+23f0000000000002
+13f0000000000027
+23f0000000000003
+13f00000000000b2
+23f0000000000004
+13f0000000000020
+23f0000000000007
+13f0000000000044
+23f000000000000c
+13f00000000000c7
+23f000000000000f
+13f0000000000035
+23f0000000000007
+13f00000000000a3
+23f000000000000c
+13f0000000000080
+23f000000000000f
+13f0000000000042
+23f0000000000007
+13f00000000000a5
+23f000000000000c
+13f0000000000001
+23f000000000000f
+13f0000000000082
+23f0000000000007
+13f00000000000b0
+23f000000000000c
+13f0000000000067
+23f000000000000f
+13f0000000000056
+23f0000000000007
+13f0000000000047
+23f000000000000c
+13f00000000000b2
+23f000000000000f
+1010000000000000
+201000000000000f
+1020000000000043
+202000000000000f
+1040000000000021
+204000000000000f
+1080000000000022
+208000000000000f
+1100000000000040
+210000000000000f
+1200000000000043
+220000000000000f
+13f0000000000079
+23f000000000008c
+13f00000000000cb
+23f0000000000087
+13f0000000000089
+23f000000000008a
+13f00000000000b7
+23f0000000000086
+13f000000000005c
+23f0000000000085
+13f0000000000062
+23f000000000008d
+13f000000000005b
+23f0000000000082
+13f00000000000b8
+23f0000000000085
+13f0000000000082
+23f0000000000084
+13f000000000003c
+23f0000000000086
+33f0000000000000
+2070000000000083
+13f000000000003f
+23f0000000000085
+13f0000000000081
+23f000000000000c
+13f000000000000b
+23f000000000008c
+13f00000000000de
+23f0000000000009
+13f0000000000055
+23f0000000000080
+13f00000000000e7
+23f000000000008d
+b3f00000000027c4
diff -ruN orig/tests/cases/align_ops/responses.hex edit/tests/cases/align_ops/responses.hex
--- orig/tests/cases/align_ops/responses.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_ops/responses.hex	2026-12-23 15:54:16.991815824 +0000
@@ -0,0 +1 @@
+000027c4
diff -ruN orig/tests/cases/align_ops/results.hex edit/tests/cases/align_ops/results.hex
--- orig/tests/cases/align_ops/results.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_ops/results.hex	2026-12-23 15:54:16.991482320 +0000
@@ -0,0 +1,168 @@
+0000000001f101ee0150006c002201f5
+00000000000200020007000000040001
+0000000001e9009803600351027b0048
+00000000000c0008001a001f00080004
+000000001ec3114803d610cb1d9d1de9
+000000000005001b00080019000c001d
+00000000000100030006000000010002
+0000000007bc02c1066508fa064703b6
+0000000001bd00ad01ff00ff01fd01f9
+00000000000300020000000200010002
+00000000002f020a089232822b8801d2
+000000000024002a002f001b003f0000
+00000000000200030002000300010002
+0000000011832c3e1aed2f54126220e1
+000000003a1e3df33ebc137b18db274d
+0000000000f600b30070020802660037
+000000000011000c002c002200420024
+000000001660198a0e1c0aeb1a1d1820
+0000000000ac001c0090006000e40000
+00000000478c911e426b26c7ed9d5c28
+00000000000200160000002100100026
+00000000018601f80067019e003d016f
+0000000008a31f7a08950cd41a6917b0
+00000000767a1c212d665c924ea77b64
+00000000000000000000000000000000
+00000000003e007d0001000100510077
+00000000000300030003000300030002
+000000000034001b0036003c0027002a
+0000000002b40773046204ca00200157
+0000000000f50341029d02a60048039e
+00000000000000000000000000000001
+00000000001c0005002500030016003d
+000000000058003e004800000074000b
+00000000005c003e006700900053004d
+00000000000300030003000300010003
+0000000000c8000c002f005c007c0029
+000000000010057508410008077a0012
+00000000000600040003000300010003
+00000000000000000001000000000003
+00000000002800130040003d006d005e
+000000000013000000180000001f000b
+000000000c600ab706270b2d0fed065b
+000000000002003c0020000100010020
+00000000000000010001000100010001
+0000000000be00ab004800b7011c00a4
+00000000001b0008000b001a0003001c
+0000000003d1036c01c201e403a203c6
+0000000000ce0061028d01b80277018d
+0000000001b700b7005400b40056000f
+00000000ac493f231d444de1a96a73c0
+00000000000300060008000c00040000
+00000000004200740026007a0030005a
+00000000000100010000000000010000
+00000000006f01a301e2005901e900f3
+0000000003f063fd1c0100021eff0028
+000000000003000b000f000700030008
+000000000bd403bb066e06800ca605f4
+00000000003d0003003000330028003b
+00000000000000000000000000000000
+00000000000000000000000000010001
+00000000000100010001000100010001
+00000000000100010001000100010001
+0000000000f2009f00ee0097004e008c
+00000000003c00c400ea008201910184
+00000000000100010001000100010001
+000000000014000900070014001e0019
+00000000000100010001000100010001
+00000000000300070001000100070001
+00000000000100010001000100010001
+00000000000000030006000300010004
+00000000000300010004000d000c0008
+00000000000100010001000100010001
+00000000089309890c7e0e6e07b60ec5
+00000000001a001e001d0000000a0000
+00000000a48b4272336db2a72caecc74
+00000000003d002b00260023001b0017
+0000000000a800f0007100ac00e10063
+0000000000e5002b00b8007e00e300d5
+00000000000100040000000000030007
+00000000c8f1efadca875cd078529d9c
+00000000219fc3533ffeae0b32cc80ee
+00000000000000000000000000010000
+0000000000610042007f003c001f000e
+00000000000100000001000000000001
+00000000000000010000000000010000
+00000000000200000000000200000002
+00000000000700160002002b0024005c
+00000000000700010006000000000002
+0000000000d700c700c2005c00770088
+0000000000060004000f000300000005
+00000000000700010005000500030006
+0000000000110010001e000700000007
+00000000000100000000000000010001
+00000000005000a200bb0009007500ac
+0000000000160001000b000f001d001d
+000000001016184e06c918d512a10170
+0000000000c80035001800d2000b0016
+0000000078d868e4d3e3085195e05a95
+00000000000500190001001000190006
+00000000000000000000000000000000
+00000000000600030001000e00000009
+00000000001600160016001600160016
+00000000000000010001000100000000
+00000000007300730073007300730073
+00000000000300060000000300000000
+00000000005500550055005500550055
+00000000002e00150008002700230001
+000000000aaf0aaf0aaf0aaf0aaf0aaf
+00000000000000020000000000010001
+0000000055fd55fd55fd55fd55fd55fd
+00000000000200040000000100000007
+00000000008000800080008000800080
+00000000000000010000000000000000
+00000000100410041004100410041004
+00000000003f00fe004a009200bc00a4
+0000000080c880c880c880c880c880c8
+00000000000700790001006700650065
+0000000000ff00ff00ff00ff00ff00ff
+0000000000bb006f002d008100c700b0
+000000001fed1fed1fed1fed1fed1fed
+00000000000500030004000400040005
+00000000ff5dff5dff5dff5dff5dff5d
+00000000000000000000000000000000
+0000000000000000000000000000ffdb
+00000000000000000000000000000000
+000000000000000000000000ff6f0000
+00000000000000000000000200000000
+00000000000000000000ffb500000000
+00000000000000000000000000000000
+0000000000000000fff0000000000000
+00000000000000000000000000000000
+000000000000ff440000000000000000
+00000000000300000000000000000000
+00000000ff0700000000000000000000
+0000000000e401630101023200a4015f
+000000000afd1b501a85151a15bf138c
+00000000090406a908c8008f040e05ab
+000000000072008600d900dc006b0010
+000000000179015e020500a0005e01ed
+00000000054f035f06ca0704016806d8
+00000000006b00fa0050003c00f800da
+00000000004d001a0006005900180041
+0000000008250bfd0ade1bf70a78048f
+0000000000010003000c003000000038
+00000000000300070001000300020000
+00000000176438a40061316530411411
+0000000001aa05d3040109f80baa0bd4
+00000000000500000002000100050003
+000000000172017d002f008e000201f4
+000000000012003400180020000c002f
+00000000000400020000000500010001
+000000000011000d0003001d00180011
+0000000008600f6e0f061b39009f00a1
+000000000050005a00380069000c0033
+00000000000000000000000000000000
+000000000000000000000006000e000c
+0000000002bf541101001450cb8d3651
+000000000024001000150021002c002b
+00000000000300030000000000000000
+000000001f450b34067602731327010c
+00000000004105b9089208e40a0c0222
+000000000493140b0133044313d71c64
+000000006849586014d4095600531cb2
+00000000023401f603f1000b028000ae
+00000000001e003b0000001b0007001c
+00000000000100000000000100000000
+00000000000400c300030071004800c0
+0000000002df1d123c4412983ea73a93
diff -ruN orig/tests/cases/align_ops/stream.hex edit/tests/cases/align_ops/stream.hex
--- orig/tests/cases/align_ops/stream.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_ops/stream.hex	2026-12-23 15:54:16.990547590 +0000
@@ -0,0 +1,66 @@
+0798b11e715e6b321f878081e884f8e0d
+19b06af7d975dd0489e85c93b603434d4
+24a912ee328804b4786cdbe7fb24b5fea
+38b5745d1087ffe13cbf21fb5eb8eff64
+4bed3f73054e8be14abb449b9e563c8fe
+5ee2ac3518f3d4e04e9d6aede10266f10
+061736d2940881282cc1133198229f91a
+1c80a3d759a43b8281931bfa73e1cabe4
+2c07701492e95550dee98c2b3cbe4769d
+356a9175b7e6e87e411489e1f5f7a882f
+4107f8e7feb9d9e888c82387a45b2f3dc
+593480bc45bd8761c30561ffe217a4bfa
+0c2dbc91ec4f85b463d5ff24ea1a17bdf
+19722024bed0f6d72d0681a4fffcf827c
+2175f4bcc61c596053dd5b8c0aa0d8c41
+36afed8cdda2688fcc37bc0ff3bff17ae
+417ed71ee94a375ca5bc50498de0c58a9
+520e3f7e386a30b0b7e1e0aa8c8b88053
+0d6f33f618cf05f4161c4e8e6f909789a
+1644ef03ff68e8f218c7166e16aa974dd
+272e8bf209780ff4494ba9185aa3fbc26
+3f050cfbf3aeee01ff86d88b9b9781327
+476cfd33f319ff88f627ae8a7a3b1f6c8
+5f9e93f0ff2f0cf50837fee7f9d585449
+8019a8a700e98b8d26fc19c84aaf68760
+9c44d84f3cc2e24cc9fddf4c724a5fd7f
+abfe048296b852437c766c54576f5d7d8
+b23b75fd64cab0cb4cc369753ad63f547
+c7bb83a2691cbf107d430a9386e07f517
+d357a37bf33d97740063a1f9104f73f90
+09c91cdedba4b8252f2ed0e061d332876
+184e72af133eb5db07a31ee9f2b8bb23d
+2e394edca75c103e686a766f2a92c7073
+3f5b5500d84ff6522132afc70db4cf763
+477bb76bca6de17a831aecdae9c904f4c
+559ff43b2fcac8f984a5988f622a99e44
+09cf173002cd8e5da2af5da70dcb0a45d
+18c9f03601d6d6f1a78d2f82184ea0094
+2f0d6cee1dac2f341711410546d344173
+3a519f773bc5a80c23ce383f227337d97
+499ce01d90225099a9c44e7eca368e5b5
+5a2c173002c4c2792603341b15c2694ce
+0e6f6eff4af41c6819e0082eefed4be94
+16fff3cf739c88c490410ebfa73f92aa8
+2fcdbbfa06f42646ae70410abfaabbc9a
+3be7e5b51fef51f19206c020890fe2a5e
+4b8fd4f7d159151120104b4fdb57d1559
+5f2edfbf3663f32902902c88afbabbcb2
+0212465ca3a562ee80ebfb91d6fffebfa
+189af0d0ed5e7f64985eb6379fbe7aee1
+22c152fc148c98a6b8a6bd4f76affed3a
+39e58f344575ad6397f83f83f3ff87fba
+4ba1c92484097543fa4fcb2e3444f77fd
+5f8845e2109072d91e93ea59e83c7def5
+0975284f0b592006f9dfbdb361c4d5796
+12f1b14b0b2b333d77061d2569dc8fe97
+2bee6429e7984c545e966678accb9bd08
+37fc673212349218211716d889123de8e
+4c3336a8142c2477829b10747811076ed
+54415fd276bf7ad0db19685beaa49762d
+80253d180335ecfff16258be6857b0264
+9bbc618a7dd08d3ff93cba70419b426d6
+a0ab9db3016d5f4c19f341e299ac4c399
+b59deaba0e5e93ab352cae138f6e1ce4c
+c3052e3f5dc9ab5f9bdb2cf258ca9e291
+d1eaa5f206b4df0c748622bf18dcb6592
diff -ruN orig/tests/cases/align_ops/switch.hex edit/tests/cases/align_ops/switch.hex
--- orig/tests/cases/align_ops/switch.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_ops/switch.hex	2026-12-23 15:54:16.989796544 +0000
@@ -0,0 +1 @@
+0
diff -ruN orig/tests/cases/align_ops/writes.hex edit/tests/cases/align_ops/writes.hex
--- orig/tests/cases/align_ops/writes.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_ops/writes.hex	2026-12-23 15:54:16.989248779 +0000
@@ -0,0 +1,2 @@
+0044ffff0000000001
+00cbffff0000000000
diff -ruN orig/tests/cases/align_reset_off/meta.hex edit/tests/cases/align_reset_off/meta.hex
--- orig/tests/cases/align_reset_off/meta.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_off/meta.hex	2026-12-23 15:54:17.208606460 +0000
@@ -0,0 +1,7 @@
+00000006
+00000016
+00000004
+00000001
+00000000
+00000001
+00000000
diff -ruN orig/tests/cases/align_reset_off/ops.hex edit/tests/cases/align_reset_off/ops.hex
--- orig/tests/cases/align_reset_off/ops.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_off/ops.hex	2026-12-23 15:54:17.209383815 +0000
@@ -0,0 +1,22 @@
+83f0003900000012
+83f0007100000060
+83f000910000004b
+83f0009d00000024
+83f000cc00000020
+83f000320000007e
+83f0005500000040
+83f000ac00000000
+63f0000000003900
+63f0000000007101
+63f0000000009102
+63f0000000009d03
+63f000000000cc04
+63f0000000003205
+63f0000000005506
+63f000000000ac07
+a3f0000000000000
+13f0000000000095
+23f000000000000f
+13f0000000000052
+23f0000000000084
+b3f0000000002865
diff -ruN orig/tests/cases/align_reset_off/responses.hex edit/tests/cases/align_reset_off/responses.hex
--- orig/tests/cases/align_reset_off/responses.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_off/responses.hex	2026-12-23 15:54:17.210051815 +0000
@@ -0,0 +1 @@
+00002865
diff -ruN orig/tests/cases/align_reset_off/results.hex edit/tests/cases/align_reset_off/results.hex
--- orig/tests/cases/align_reset_off/results.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_off/results.hex	2026-12-23 15:54:17.209725915 +0000
@@ -0,0 +1,4 @@
+000000000023003700120021002b0021
+000000007cef2f5c2735a7197df94a22
+00000000000300070007000700050007
+000000000015000b0015001000190009
diff -ruN orig/tests/cases/align_reset_off/stream.hex edit/tests/cases/align_reset_off/stream.hex
--- orig/tests/cases/align_reset_off/stream.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_off/stream.hex	2026-12-23 15:54:17.209006819 +0000
@@ -0,0 +1,6 @@
+835d6b5e95891738fe90fe57468556edc
+9ea3cc8b0d6c0dda2bb7b5e8996266ce4
+af38174e9ca0c23e9653a69c7e46fa8dc
+b2550a09550bac28b0c243ee0b5dc46f0
+c11f91c1f90967134669ffeff63af3f8b
+d7d3b97443dd307e84ed96c97c56b46b3
diff -ruN orig/tests/cases/align_reset_off/switch.hex edit/tests/cases/align_reset_off/switch.hex
--- orig/tests/cases/align_reset_off/switch.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_off/switch.hex	2026-12-23 15:54:17.208136239 +0000
@@ -0,0 +1 @@
+0
diff -ruN orig/tests/cases/align_reset_off/writes.hex edit/tests/cases/align_reset_off/writes.hex
--- orig/tests/cases/align_reset_off/writes.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_off/writes.hex	2026-12-23 15:54:17.207650280 +0000
@@ -0,0 +1 @@
+0000ffff0000000000
diff -ruN orig/tests/cases/align_reset_on/meta.hex edit/tests/cases/align_reset_on/meta.hex
--- orig/tests/cases/align_reset_on/meta.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_on/meta.hex	2026-12-23 15:54:17.200635560 +0000
@@ -0,0 +1,7 @@
+00000006
+00000016
+00000004
+00000001
+00000000
+00000001
+00000000
diff -ruN orig/tests/cases/align_reset_on/ops.hex edit/tests/cases/align_reset_on/ops.hex
--- orig/tests/cases/align_reset_on/ops.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_on/ops.hex	2026-12-23 15:54:17.201210135 +0000
@@ -0,0 +1,22 @@
+83f0003900000012
+83f0007100000060
+83f000910000004b
+83f0009d00000024
+83f000cc00000020
+83f000320000007e
+83f0005500000040
+83f000ac00000000
+63f0000000003900
+63f0000000007101
+63f0000000009102
+63f0000000009d03
+63f000000000cc04
+63f0000000003205
+63f0000000005506
+63f000000000ac07
+a3f0000000000000
+13f0000000000095
+23f000000000000f
+13f0000000000052
+23f0000000000084
+b3f0000000002865
diff -ruN orig/tests/cases/align_reset_on/responses.hex edit/tests/cases/align_reset_on/responses.hex
--- orig/tests/cases/align_reset_on/responses.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_on/responses.hex	2026-12-23 15:54:17.201737793 +0000
@@ -0,0 +1 @@
+00002865
diff -ruN orig/tests/cases/align_reset_on/results.hex edit/tests/cases/align_reset_on/results.hex
--- orig/tests/cases/align_reset_on/results.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_on/results.hex	2026-12-23 15:54:17.201470934 +0000
@@ -0,0 +1,4 @@
+000000000023003700120021002b0021
+000000007cef2f5c2735a7197df94a22
+00000000000300070007000700050007
+000000000015000b0015001000190009
diff -ruN orig/tests/cases/align_reset_on/stream.hex edit/tests/cases/align_reset_on/stream.hex
--- orig/tests/cases/align_reset_on/stream.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_on/stream.hex	2026-12-23 15:54:17.200927897 +0000
@@ -0,0 +1,6 @@
+835d6b5e95891738ff487726a201165dc
+9ea3cc8b0d6c0dda2bb7bdecdf1f3fbe3
+af38174e9ca0c23e9329db41bb78c93dc
+b2550a09550bac28b06121fb096d6e4ef
+c11f91c1f90967134b34fff7f6971bd8a
+d7d3b97443dd307e84ed96c0fd9ffceac
diff -ruN orig/tests/cases/align_reset_on/switch.hex edit/tests/cases/align_reset_on/switch.hex
--- orig/tests/cases/align_reset_on/switch.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_on/switch.hex	2026-12-23 15:54:17.200352029 +0000
@@ -0,0 +1 @@
+0
diff -ruN orig/tests/cases/align_reset_on/writes.hex edit/tests/cases/align_reset_on/writes.hex
--- orig/tests/cases/align_reset_on/writes.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_reset_on/writes.hex	2026-12-23 15:54:17.199990633 +0000
@@ -0,0 +1 @@
+0000ffff0000000001
diff -ruN orig/tests/cases/align_switch/meta.hex edit/tests/cases/align_switch/meta.hex
--- orig/tests/cases/align_switch/meta.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_switch/meta.hex	2026-12-23 15:54:17.191940585 +0000
@@ -0,0 +1,7 @@
+0000002c
+000000cd
+0000008f
+00000006
+00000000
+00000010
+00000026
diff -ruN orig/tests/cases/align_switch/ops.hex edit/tests/cases/align_switch/ops.hex
--- orig/tests/cases/align_switch/ops.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_switch/ops.hex	2026-12-23 15:54:17.192737817 +0000
@@ -0,0 +1,205 @@
+82f0001c0000007e
+8100001c0b0e0c49
+82f0002e0000005d
+8100002e075ad950
+82f0002b0000003e
+8100002b0b840210
+82f000b800000041
+810000b80bb522e9
+82f0005600000041
+810000560f7ff3b0
+82f0009d0000007b
+8100009d0bec0ba3
+82f0008000000051
+8100008005a639c6
+82f0006c0000007e
+8100006c0df603d8
+82f0001200000053
+8100001200aed09a
+82f0005100000006
+8100005101a802a0
+82f000dc00000007
+810000dc07881d17
+82f000c900000034
+810000c9055e0178
+63f0000000001c00
+63f0000000002e01
+63f0000000002b02
+63f000000000b803
+63f0000000005604
+63f0000000009d05
+63f0000000008006
+63f0000000006c07
+a2f0000000000000
+a100000000000001
+b3f0000000003fdf
+a010000000000000
+1010000000000015
+201000000000000f
+1010000000000010
+201000000000000f
+a020000000000000
+1020000000000022
+202000000000000f
+1020000000000001
+202000000000000f
+a040000000000000
+1040000000000003
+204000000000000f
+1040000000000003
+204000000000000f
+a080000000000000
+1080000000000070
+208000000000000f
+1080000000000015
+208000000000000f
+a200000000000000
+1200000000000002
+220000000000000f
+1200000000000001
+220000000000000f
+a010000000000000
+1010000000000014
+201000000000000f
+1010000000000004
+201000000000000f
+a020000000000000
+1020000000000061
+202000000000000f
+1020000000000015
+202000000000000f
+a040000000000000
+1040000000000075
+204000000000000f
+1040000000000023
+204000000000000f
+a080000000000000
+1080000000000053
+208000000000000f
+1080000000000075
+208000000000000f
+a200000000000000
+1200000000000062
+220000000000000f
+1200000000000021
+220000000000000f
+a010000000000000
+1010000000000065
+201000000000000f
+1010000000000012
+201000000000000f
+a020000000000000
+1020000000000044
+202000000000000f
+1020000000000011
+202000000000000f
+a040000000000000
+1040000000000050
+204000000000000f
+1040000000000021
+204000000000000f
+a080000000000000
+1080000000000011
+208000000000000f
+1080000000000062
+208000000000000f
+b3f000000000d562
+a2f0000000000000
+a100000000000001
+10100000000000df
+10200000000000ef
+102000000000008f
+10400000000000ff
+10400000000000cf
+10400000000000cf
+10800000000000cf
+110000000000008f
+11000000000000df
+120000000000008f
+12000000000000ff
+12000000000000af
+2010000000000007
+2020000000000007
+2040000000000009
+2080000000000008
+2100000000000008
+220000000000000e
+201000000000000e
+202000000000000e
+204000000000000a
+208000000000000e
+2100000000000007
+2200000000000007
+201000000000000a
+2020000000000008
+204000000000000a
+208000000000000a
+2100000000000007
+220000000000000c
+201000000000000c
+204000000000000e
+220000000000000e
+a2f0000000000000
+a100000000000001
+b3f0000000007913
+1010000000000025
+201000000000000e
+1020000000000064
+2020000000000005
+1040000000000017
+204000000000000e
+1080000000000007
+208000000000000e
+1100000000000052
+2100000000000003
+1200000000000012
+220000000000000a
+b3f0000000004b80
+a2f0000000000000
+a100000000000001
+10100000000000bf
+102000000000009f
+10200000000000df
+104000000000009f
+10400000000000cf
+10400000000000af
+1040000000000020
+108000000000008f
+11000000000000cf
+11000000000000af
+12000000000000cf
+12000000000000df
+12000000000000cf
+2010000000000007
+202000000000000f
+204000000000000b
+2080000000000007
+2100000000000008
+220000000000000b
+201000000000000b
+202000000000000d
+2040000000000009
+208000000000000d
+2100000000000009
+220000000000000d
+201000000000000f
+204000000000000b
+210000000000000c
+204000000000000f
+2100000000000007
+a2f0000000000000
+a100000000000001
+b3f0000000006eab
+1010000000000016
+201000000000000a
+1020000000000057
+202000000000000c
+1040000000000046
+2040000000000009
+1080000000000061
+208000000000000d
+1100000000000066
+210000000000000d
+1200000000000006
+220000000000000d
+b3f0000000001a4f
diff -ruN orig/tests/cases/align_switch/responses.hex edit/tests/cases/align_switch/responses.hex
--- orig/tests/cases/align_switch/responses.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_switch/responses.hex	2026-12-23 15:54:17.193462283 +0000
@@ -0,0 +1,6 @@
+00003fdf
+0000d562
+00007913
+00004b80
+00006eab
+00001a4f
diff -ruN orig/tests/cases/align_switch/results.hex edit/tests/cases/align_switch/results.hex
--- orig/tests/cases/align_switch/results.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_switch/results.hex	2026-12-23 15:54:17.193145570 +0000
@@ -0,0 +1,143 @@
+00000000000000000000000000000007
+0000000000000000000000000000f45e
+00000000000000000000000000000000
+00000000000000000000000000000a76
+00000000000000000000000000050000
+0000000000000000000000002f090000
+00000000000000000000000000010000
+00000000000000000000000096e60000
+00000000000000000000000900000000
+00000000000000000000976200000000
+00000000000000000000000e00000000
+000000000000000000006b0300000000
+00000000000000000000000000000000
+000000000000000004fc000000000000
+00000000000000000027000000000000
+00000000000000005dd1000000000000
+00000000000600000000000000000000
+00000000739000000000000000000000
+00000000000100000000000000000000
+00000000a32500000000000000000000
+00000000000000000000000000000000
+000000000000000000000000000048cb
+0000000000000000000000000000000b
+00000000000000000000000000004e4a
+00000000000000000000000000030000
+000000000000000000000000372a0000
+00000000000000000000000000180000
+000000000000000000000000d0cc0000
+00000000000000000000001000000000
+00000000000000000000837000000000
+00000000000000000000000700000000
+00000000000000000000b67400000000
+00000000000000000007000000000000
+00000000000000004456000000000000
+00000000000000000001000000000000
+0000000000000000fcb1000000000000
+00000000000200000000000000000000
+00000000accc00000000000000000000
+00000000000000000000000000000000
+00000000299e00000000000000000000
+00000000000000000000000000000021
+0000000000000000000000000000d738
+00000000000000000000000000000004
+0000000000000000000000000000a220
+00000000000000000000000000010000
+000000000000000000000000f52f0000
+00000000000000000000000000000000
+000000000000000000000000ace50000
+00000000000000000000000100000000
+00000000000000000000610700000000
+00000000000000000000000300000000
+00000000000000000000072c00000000
+00000000000000000003000000000000
+0000000000000000e0df000000000000
+00000000000000000000000000000000
+00000000000000008aed000000000000
+0000000000000000000000000000a6fb
+000000000000000000000000f7c60000
+0000000000000000000000005f1f0000
+000000000000000000006e6d00000000
+00000000000000000000697d00000000
+00000000000000000000eccf00000000
+0000000000000000ed5c000000000000
+0000000000007b450000000000000000
+0000000000002a630000000000000000
+000000000fd300000000000000000000
+00000000fe8e00000000000000000000
+000000004ff400000000000000000000
+000000000000000000000000000000e0
+00000000000000000000000000340000
+00000000000000000000039400000000
+0000000000000000010d000000000000
+00000000000001340000000000000000
+0000000011eb00000000000000000000
+000000000000000000000000000051c6
+0000000000000000000000000cf80000
+00000000000000000000045000000000
+0000000000000000337f000000000000
+00000000000000580000000000000000
+00000000000200000000000000000000
+000000000000000000000000000001c8
+00000000000000000000000000050000
+0000000000000000000001ad00000000
+0000000000000000038e000000000000
+000000000000004d0000000000000000
+000000000cfc00000000000000000000
+0000000000000000000000000000054f
+000000000000000000001e7b00000000
+00000000536000000000000000000000
+00000000000000000000000000000000
+000000000000000000000000000017aa
+00000000000000000000000000060000
+00000000000000000000000000330000
+0000000000000000000000b200000000
+000000000000000000002b3900000000
+000000000000000000c6000000000000
+00000000000000004e9b000000000000
+00000000000000070000000000000000
+00000000000000050000000000000000
+00000000000300000000000000000000
+00000000054d00000000000000000000
+00000000000000000000000000007c74
+000000000000000000000000bb1e0000
+0000000000000000000000006aef0000
+00000000000000000000283900000000
+000000000000000000004bf900000000
+000000000000000000001b3d00000000
+00000000000000000000000100000000
+0000000000000000c73e000000000000
+00000000000010350000000000000000
+0000000000009d520000000000000000
+0000000074a800000000000000000000
+00000000b1e800000000000000000000
+000000008cb200000000000000000000
+00000000000000000000000000000009
+00000000000000000000000037730000
+0000000000000000000002e300000000
+00000000000000000098000000000000
+00000000000001080000000000000000
+000000000a0b00000000000000000000
+00000000000000000000000000000687
+000000000000000000000000064f0000
+00000000000000000000010600000000
+0000000000000000045e000000000000
+000000000000001c0000000000000000
+0000000014ba00000000000000000000
+00000000000000000000000000009f9e
+0000000000000000000007d700000000
+000000000000173d0000000000000000
+000000000000000000008ce500000000
+000000000000009c0000000000000000
+00000000000000000000000000000024
+00000000000000000000000000000028
+00000000000000000000000000170000
+0000000000000000000000000c040000
+00000000000000000000007d00000000
+0000000000000000000002a100000000
+00000000000000000002000000000000
+0000000000000000371f000000000000
+00000000000000660000000000000000
+0000000000001e5d0000000000000000
+00000000007900000000000000000000
+0000000004d400000000000000000000
diff -ruN orig/tests/cases/align_switch/stream.hex edit/tests/cases/align_switch/stream.hex
--- orig/tests/cases/align_switch/stream.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_switch/stream.hex	2026-12-23 15:54:17.192297603 +0000
@@ -0,0 +1,44 @@
+8bb7fbbba93562beb18c06905a6c1affe
+95e990c0becee4dcbdabd70fdcbb89ffe
+a9a1fcbed10a16a86a6c3d294613297fe
+b03f7214afeb4bdb07609c8fb6f5af7fe
+c932c9f6b35f6435cb08c0b40fc688bfe
+d8c83617c68709d7610ab4f3582dcf1fe
+801e26def548e3bb99cf8b753b2175dfe
+9d9f4c68e18295ac4cd534251f7f671fe
+a33b77a347747eef8ddff0f2caad855fa
+be8556e1408460d9d080eae95f17196fa
+c2e8dde67760c31e2ff262c9a219e77b6
+d4c17de7f8eb1b46181ff7fc9d8434ef3
+835b3ea352ad2206473cf1c957f7f8dfe
+9b3d790d1a64b92c911f6cf0c69b18e23
+aa165b11a6f99b3ce8b437f3edcdbaffe
+b313d05522cf19c3cfe8fe5f3b330aefa
+ca1e80a2165f2dc168602fbfd6d70ff2f
+d8c24d2542b3a4040c290cc4f3f61a6ee
+8624894e691518c26e0fa0791b06c20cd
+91f59fc5074bfbe3346fbdbc8e2bfe4cf
+aa1829a7f51e5541803e2ffb31c45915e
+b5e3767243956acc89f68060e09ff6f70
+c0350348eee9eed62a18718cdeef282fb
+d03f8079bf23381f5e4129f59f8cdd2fd
+8e7fcde652e71eeffa7821ce32838f4f7
+9429a0a448314b3fc2f80cf2032af9434
+aa6aa06cdff9ea73550a40563b85427d0
+b9b14c58269fdf7dc4bf977dcdf2c524a
+c638e67c25ecdc97a373b11747ecb654e
+d076aaaad1f1327e1c8c507ec12ff9bd5
+8868ec40100fc23d23ff70917e5ffaa17
+9f6da8924d01b2d5aeca2dde3b1ff93fb
+a394a58b6f872e02702465afe3fe73dd9
+bf3ccf74c59c3adc6bc0422ff3771fcf5
+de3418796fee0c9b563a2e95de90567d0
+88a672bdcc59addc562e0111ebf46bfb0
+933a69043a549b4f4d3afb6189ed99f2c
+af61df24fd226b7966d684080f85540dd
+b495c5953f8a7cb84eff006857712ae9d
+dd3209eb184073bc63bfd34831ad6714a
+871da33805b0e2341897d8287ae3ff1e8
+9ba1e6c56dd8599811fb364702d3cbefe
+ab87f722511fcafda846c67303ae34915
+bb1774e1ecc483a4df0f25b86bebf22b1
diff -ruN orig/tests/cases/align_switch/switch.hex edit/tests/cases/align_switch/switch.hex
--- orig/tests/cases/align_switch/switch.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_switch/switch.hex	2026-12-23 15:54:17.191531569 +0000
@@ -0,0 +1,228 @@
+00000000000000000044000040000000
+000000000000000000000000000000e0
+000000000000000000000000000000a7
+000000000000000000000000000000a7
+000000000000000000000000000000a7
+000000000000000000000000000000a7
+00000000000000000045001030000000
+00000000000000000000000000340000
+000000000000000000000000002b0000
+000000000000000000000000002b0000
+000000000000000000000000002b0000
+00000000000000000000000000000000
+00000000000000000046002040000000
+00000000000000000000039400000000
+00000000000000000000029a00000000
+00000000000000000000029a00000000
+00000000000000000000029a00000000
+00000000000000000000029a00000000
+00000000000000000047003030000000
+0000000000000000010d000000000000
+000000000000000000b8000000000000
+000000000000000000b8000000000000
+000000000000000000b8000000000000
+00000000000000000000000000000000
+00000000000000000048004030000000
+00000000000001340000000000000000
+000000000000012d0000000000000000
+000000000000012d0000000000000000
+000000000000012d0000000000000000
+00000000000000000000000000000000
+00000000000000000049005040000000
+0000000011eb00000000000000000000
+00000000093f00000000000000000000
+00000000093f00000000000000000000
+00000000093f00000000000000000000
+00000000093f00000000000000000000
+0000000000000000004a000140000000
+000000000000000000000000000051c6
+00000000000000000000000000001dc6
+00000000000000000000000000001628
+00000000000000000000000000001628
+00000000000000000000000000001628
+0000000000000000004b001130000000
+0000000000000000000000000cf80000
+00000000000000000000000044780000
+00000000000000000000000039180000
+00000000000000000000000039180000
+00000000000000000000000000000000
+0000000000000000004c002140000000
+00000000000000000000045000000000
+00000000000000000000065000000000
+00000000000000000000049700000000
+00000000000000000000049700000000
+00000000000000000000049700000000
+0000000000000000004d003130000000
+0000000000000000337f000000000000
+00000000000000004b7f000000000000
+000000000000000033ad000000000000
+000000000000000033ad000000000000
+00000000000000000000000000000000
+0000000000000000004e004130000000
+00000000000000580000000000000000
+000000000000004a0000000000000000
+00000000000000480000000000000000
+00000000000000480000000000000000
+00000000000000000000000000000000
+0000000000000000004f005140000000
+00000000000200000000000000000000
+0000000000f200000000000000000000
+00000000007d00000000000000000000
+00000000007d00000000000000000000
+00000000007d00000000000000000000
+00000000000000000050000240000000
+000000000000000000000000000001c8
+000000000000000000000000000001c8
+000000000000000000000000000003c8
+000000000000000000000000000002d0
+000000000000000000000000000002d0
+00000000000000000051001230000000
+00000000000000000000000000050000
+00000000000000000000000000050000
+00000000000000000000000000750000
+00000000000000000000000000620000
+00000000000000000000000000000000
+00000000000000000052002240000000
+0000000000000000000001ad00000000
+0000000000000000000001ad00000000
+0000000000000000000004ad00000000
+00000000000000000000036600000000
+00000000000000000000036600000000
+00000000000000000053003230000000
+0000000000000000038e000000000000
+0000000000000000038e000000000000
+0000000000000000059e000000000000
+000000000000000003d8000000000000
+00000000000000000000000000000000
+00000000000000000054004230000000
+000000000000004d0000000000000000
+000000000000004d0000000000000000
+000000000000009d0000000000000000
+000000000000009a0000000000000000
+00000000000000000000000000000000
+00000000000000000055005240000000
+000000000cfc00000000000000000000
+000000000cfc00000000000000000000
+0000000006fc00000000000000000000
+00000000039b00000000000000000000
+00000000039b00000000000000000000
+00000000000000000056000340000000
+0000000000000000000000000000054f
+0000000000000000000000000000054f
+0000000000000000000000000000054f
+0000000000000000000000000000154f
+00000000000000000000000000000fdc
+00000000000000000057002340000000
+000000000000000000001e7b00000000
+000000000000000000001e7b00000000
+000000000000000000001e7b00000000
+000000000000000000007e7b00000000
+000000000000000000005bfd00000000
+00000000000000000058005340000000
+00000000536000000000000000000000
+00000000536000000000000000000000
+00000000536000000000000000000000
+000000002b6000000000000000000000
+00000000166300000000000000000000
+00000000000000000072010030000000
+00000000000000000000000000000009
+0000000000000000000000000000000b
+0000000000000000000000000000000b
+0000000000000000000000000000000b
+00000000000000000000000000000000
+00000000000000000073011020000000
+00000000000000000000000037730000
+000000000000000000000000462d0000
+000000000000000000000000462d0000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000074012040000000
+0000000000000000000002e300000000
+00000000000000000000050d00000000
+00000000000000000000050d00000000
+00000000000000000000050d00000000
+00000000000000000000050d00000000
+00000000000000000075013020000000
+00000000000000000098000000000000
+000000000000000000d3000000000000
+000000000000000000d3000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000076014040000000
+00000000000001080000000000000000
+00000000000001180000000000000000
+00000000000001180000000000000000
+00000000000001180000000000000000
+00000000000001180000000000000000
+00000000000000000077015020000000
+000000000a0b00000000000000000000
+000000000bed00000000000000000000
+000000000bed00000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+00000000000000000078010130000000
+00000000000000000000000000000687
+00000000000000000000000000000afc
+00000000000000000000000000000afc
+00000000000000000000000000000afc
+00000000000000000000000000000000
+00000000000000000079011120000000
+000000000000000000000000064f0000
+0000000000000000000000002afd0000
+0000000000000000000000002afd0000
+00000000000000000000000000000000
+00000000000000000000000000000000
+0000000000000000007a012140000000
+00000000000000000000010600000000
+0000000000000000000002cb00000000
+0000000000000000000002cb00000000
+0000000000000000000002cb00000000
+0000000000000000000002cb00000000
+0000000000000000007b013120000000
+0000000000000000045e000000000000
+00000000000000001e14000000000000
+00000000000000001e14000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+0000000000000000007c014140000000
+000000000000001c0000000000000000
+000000000000021e0000000000000000
+000000000000021e0000000000000000
+000000000000021e0000000000000000
+000000000000021e0000000000000000
+0000000000000000007d015120000000
+0000000014ba00000000000000000000
+000000001c9e00000000000000000000
+000000001c9e00000000000000000000
+00000000000000000000000000000000
+00000000000000000000000000000000
+0000000000000000007e010230000000
+00000000000000000000000000009f9e
+00000000000000000000000000007847
+00000000000000000000000000007847
+00000000000000000000000000007847
+00000000000000000000000000000000
+0000000000000000007f012240000000
+0000000000000000000007d700000000
+0000000000000000000005b900000000
+0000000000000000000005b900000000
+0000000000000000000005b900000000
+0000000000000000000005b900000000
+00000000000000000080014240000000
+000000000000173d0000000000000000
+00000000000010b10000000000000000
+00000000000010b10000000000000000
+00000000000010b10000000000000000
+00000000000010b10000000000000000
+00000000000000000081012340000000
+000000000000000000008ce500000000
+00000000000000000000369200000000
+00000000000000000000369200000000
+00000000000000000000369200000000
+00000000000000000000369200000000
+00000000000000000082014340000000
+000000000000009c0000000000000000
+00000000000000760000000000000000
+00000000000000760000000000000000
+00000000000000760000000000000000
+00000000000000760000000000000000
diff -ruN orig/tests/cases/align_switch/writes.hex edit/tests/cases/align_switch/writes.hex
--- orig/tests/cases/align_switch/writes.hex	1970-01-01 00:00:00.000000000 +0000
+++ edit/tests/cases/align_switch/writes.hex	2026-12-23 15:54:17.190910176 +0000
@@ -0,0 +1,16 @@
+002500250000000001
+002a002a0000000000
+002f002f0100000001
+003400340100000000
+003900390200000001
+003e003e0200000000
+004400430300000001
+004900480300000000
+004e004d0400000001
+005300520400000000
+005800570500000001
+005d005c0500000000
+006200610600000001
+006700660600000000
+00780083ff00000001
+00ac00b7ff00000000
