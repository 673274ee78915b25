# written by make eco-views from the changed database of run r84; make eco-check-manifest compares a rebuild with it
tce.gds               154859574  b966854595cd2b210fd16ddd88f3cf3b573eb5b9b4600c2b958aee9883e92dd0
tce.lef                  207003  26c4fea0d3396fea180c543cdbc0b1e2bd0b02a082c044cc4ebc28670b851ad8
tce.v                  18741146  90b91b8ab2ffb615e2a40e2d4ded86d4e5202d746c5059814ba38d09162785da
tce_slow.spef         116916228  b94816b28c486a6ad9364faae228bb6c7f1f23637699bed40af617d88e8e9110
tce_typical.spef      116916228  b94816b28c486a6ad9364faae228bb6c7f1f23637699bed40af617d88e8e9110
tce_fast.spef         116916228  b94816b28c486a6ad9364faae228bb6c7f1f23637699bed40af617d88e8e9110
tce_slow.lib            3359407  b65e1bf729ccddb2c9a347af11dea729ba8877bfd4280574a64ce78a14b74141
tce_typical.lib         3392309  54ebc661be1cef43f5eda1c3cc36affdd042954c997b653b2e9310f050e30899
tce_fast.lib            3423855  7286e75dacff2b866fb16903f0a57e3fb74c735194b343758a2c6b8265c23133
tce_shift_slow.lib      3378918  2250d475d6d07a0324392d7cc00d75ee16765d12203e350e5b13d2e88a82659f
tce_shift_typical.lib    3401028  a15c7a911e314ae86c6f5882906fb3f3ace895081b7fa2e322c944b56ff85127
tce_shift_fast.lib      3429480  1aa9d8423628fc922831945d29fad08c08431305b0b7bbc5862fa5b78326072d
tce_func.sdc               4205  89fdf55f2d0587dc431690022cc23bb7e6732ca76ad441339ea8dca1d693c394
tce_shift.sdc              2922  b8ce505a7e35ab44c1120611358f5af8d86fcb6de5e6bfc1ef41a5f571ee6286
setup_platform.py          4711  02f56a7c99586dc9f83df7ae3af7eff9e07ace16358ee2cdad21f2ea25891abf
# database tce_eco1.odb ced12123c271aeb27d1a9280076a1a9ddb97cf87c57fcd5e157642aa0ee3b191
# stage_key 787572c5fbd8c87486b02e2ff6380fefdb7a994f361c85ce5d8f23b1bacf20dc
# commit 36a3210106f937c6a63cfb32a9d1dd8f351815ea
