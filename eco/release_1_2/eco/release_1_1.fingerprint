# Base-layer fingerprint of whimbrel_fcc
# Generated file, written by scripts/base_fingerprint.tcl with MODE=write.
# Regenerate it from the released database instead of editing it.
dbu 1000
total 190789
die 0 0 3812640 888300
core 20160 22680 3792480 865620
rows 485
master RM_IHPSG13_1P_256x16_c2_bm_bist 1 d8484cd8e0fa02911e692d4f7f72f5a8aa20004377328a316f0db7d9b87c9cf3
master RM_IHPSG13_1P_256x32_c2_bm_bist 8 2a3e10dd8c3b587edbd85180e0a5e76f916553fb2b640be0b3c4a39ac919165a
master RM_IHPSG13_2P_256x32_c2_bm_bist 2 4c5b3d8410c21174c92159fc456ad688cf6ff2a2308d634382abc20cbd45bb94
master sg13g2_a21o_1 233 a8cb6587a70d73b774cc19c501e55f3a95a21d64f492abf84eeeb90cf37ce522
master sg13g2_a21o_2 10 bac7c7bb9ed34665f8e7b7434624585f2a319c4e65ea589fe69f7e3997f77bbf
master sg13g2_a21oi_1 3157 87b5e5528927408755139969d8611969baa5ae5d5051bae0acdd7d71388dd65b
master sg13g2_a21oi_2 301 437cb939d28bdcab7c2f8c856ee11da318ce974379fc506e337ec37e1d838fd7
master sg13g2_a221oi_1 16 d14986ffe6da1d336b4ca0d319d439aef1dc84eeb2eb600b2c0fc027ccf76cef
master sg13g2_a22oi_1 2498 2a7dfc764ef004dae2014b3c001eb51de02ba425511b8cd48e28131060ad8446
master sg13g2_and2_1 583 911d098cbe91f28a6da695d805f82aa95e3df61afb8b748da243ed055253d4a6
master sg13g2_and2_2 1 258e75ccf8fdbc614089ca4abb16444e407ffb6ef23b765782a779f377fd8736
master sg13g2_and3_1 54 fc0718c3643af239400f0eba455cece145ec86336dab47fb107821f82859f166
master sg13g2_and4_1 24 ef39a481aa143f8749dca4866b73e8dcc43ed965581592b47225532c2b43b674
master sg13g2_antennanp 121 ce8971e0cb06af6785be0399788ba82a8ab01d95f0dde0e1c2eeb50cafa97a89
master sg13g2_buf_1 4856 93c1e18e313b51110eb9ac9cc436af4fc2d8a91371921a2f1a25b85c0171da71
master sg13g2_buf_16 103 10465a08f3554e325069219e83081d83d855a1a0fc17f5f05b2de6a819518ccb
master sg13g2_buf_2 393 5dd789f5c57ce562d2b9e72b9e50c47d850ff916b6fa58c69a518cc26f3f0c39
master sg13g2_buf_4 249 61e934d70b3179ea188cfbfda8a3a742212e746f0ac59d9dd3fe6e4d8f6bdfdf
master sg13g2_buf_8 1882 df9c1c1ad5726d3954d03f7a4fedb691548e550c58fc8a50d359bd17d65dfda8
master sg13g2_dfrbpq_1 96 9da429401cbdc0e04ff5053db3bf9bbaba17aac1538577a046c7e98b29a55169
master sg13g2_dlygate4sd3_1 1159 9c1c9b52a53f497545ffaa07c768a51daf5b5be5c6b943474ecae5885c1c1de0
master sg13g2_fill_1 22158 2dea42e338908a89b432bbe564217224030ed76797a0d0fd5abd037a5f7631ea
master sg13g2_fill_2 21477 f92e57f02071adcd7dd976a5672fb0f5cf07666e6b96835ccb2af2d9f6d47059
master sg13g2_fill_4 17523 82c9c8ef1d8a3e5204add3caf8df3b4f178447775e737df6287f42c57458728b
master sg13g2_fill_8 52502 1f73303d9593d91ee35c0f81e52acbb26df727ac00aeda48fd97f7eab87e18c4
master sg13g2_inv_1 6010 46350a5c5f2a422ce6b497b5edfcc740f4318f852735b95eec071ee6a15c59cc
master sg13g2_inv_16 13 3b446da439aaa947852f6553e8d53d238b30ff031a61e6d3308310ced7bf4614
master sg13g2_inv_2 170 4542690aeb360f0b541edbf237112847ad50e5ae63a746087abe76690a25741f
master sg13g2_inv_4 89 0e7d02d0440d2000775bfb9af60900951ecdbb59ec8b7b64d82a6027f4b58538
master sg13g2_inv_8 8 64a8265f73cf3b60dd2939f31ae81b423a1eef7e2b2ad0a4c40d3647746e97e2
master sg13g2_mux2_1 657 764b4a64615f464b53218e63a73eac20e6bfd1518a3a43c0b1a3e73bc2f9eaba
master sg13g2_mux2_2 1 34264e63dcbb62f5a569e8764b8f51361940da28d965fbfe1c71a259a9c43f47
master sg13g2_nand2_1 10428 8d11059d40500d9f230d4545ad400ed756486413567aac5bc2bb6cf7635af45a
master sg13g2_nand2_2 2498 0a0aa87942988baf4196ed448628a63d638a9f79c651bbc179239c58103d147e
master sg13g2_nand2b_1 1789 99f6af1191f4bffc0e180e438115f4a5885f38bf06f33cd82cb7b1cbaf2c9ee4
master sg13g2_nand2b_2 140 317d3c194192b8f604ef95a2991382491fa726e53beefce8724b35db1443afe8
master sg13g2_nand3_1 1898 807f961d78b334e6ffe0eab69221905a16850f02edc906c2190073a70f402a3e
master sg13g2_nand3b_1 116 6bef1bc69b043347a70a2ce8c6229e7dc9a81bb8e6a1fe5c2cf922dae86627c5
master sg13g2_nand4_1 117 721aa4c5b1ca4ae8096f33a23dfffb39f9eedf1f7d1b8a2416033e568126b689
master sg13g2_nor2_1 5800 a6d355396134faabab3207b1aebf1174b528c218954e37cdef7aacf4d001dcbd
master sg13g2_nor2_2 550 7334cbc31ce15481775c5732cb91ba3a6f98ba32134fa2d44f31ffebf874bd4e
master sg13g2_nor2b_1 1182 8b47118f262db60243069a7519c96ec3e0e9b69ae6e4c7029cbc08b755ccd983
master sg13g2_nor2b_2 49 2835cb7229447975350ca32782d46f04d64e23296e65771cf5a1ffaab94bc55f
master sg13g2_nor3_1 409 7dc2a2bcd573daad405af56d0ce936bc1c43ca600202a2e7daef2a6d25baad9b
master sg13g2_nor3_2 29 7acc14e247e996060358d3726cd9040046cb7fe5d0eb6f5f8e793d46428c9393
master sg13g2_nor4_1 39 ec3ff81bfeddef94bf6a1339d659954495fb483a820bb0aaab80b6ef72ca2e9d
master sg13g2_nor4_2 1 18e3fe0b0cfa2557e4a73fc9e9a55307dfd3d02b64e3604b6e257006f462de66
master sg13g2_o21ai_1 2719 73633a56533773dfdbe8a94ebc610d175dbcd6b1d211a4c6dfe4b13c5b1a3f3d
master sg13g2_or2_1 697 71ea62b0c3c57cde8ea8e6a6eca3da5ceb8a28a847336b8c4089bddad6d5e5f7
master sg13g2_or2_2 138 cc47fd05e413ec7c06b3007cc5f8d4eb694a201fa35b65ef6190f77d3562da0f
master sg13g2_or3_1 44 9c2ed0ec05d0b0e4904563247c616ceb5760dc5d098bd2be19c50e30fa344ba8
master sg13g2_or3_2 1 c91819c9c838d3903e3dca69ede19be3d27da3758bdb9f4463cd514d78901d6c
master sg13g2_or4_1 11 c3b54b951b002f948c5e5a18baeb349dbb8ae3c4d005623f567420f2f5597cad
master sg13g2_sdfrbpq_1 8897 0ff3c5861e2a63bf33aa4b5361aaae916bd9eaeac162c200fbc2878ae3e5e7ec
master sg13g2_sdfrbpq_2 48 89906f54f5423654a6ad0c5f49dca1dbce0c4fbc0aeefac15042eaa2b690aa43
master sg13g2_slgcp_1 11 be1e0afe85c78a0f7c00a45b36fcc0e4bd801124f96f88684691fb1a55a232da
master sg13g2_tiehi 8145 dc43884507603c8182a7844f60380fdcdf5603bd964c8c8a3e14bd127f33f607
master sg13g2_tielo 411 d1db0dc591d1ab0e5483becac5ce2e604ec291db30a624ba0a96d7c30f268878
master sg13g2_xnor2_1 5848 f58306feb6e7c53f93adac7365a8e72f645de5b8b7cc8905c99aaa96a2d61d74
master sg13g2_xor2_1 2419 9f5bf6819e3a2e1af9a5aaa3ebf1f3fed99aaeb18eb29c8ef271a41f681a3988
all e637536b0975e3755ef2cebf0716ab4fe7f339edad53f5aedd90ff244f88b61c
layer Metal4 60476 08a89e237a2d0ebb9611742d03ba6ff633c14af45b7b2c7687fea1056a794e12
layer Via3 92473 e99704402018344d1ddaeb5e28224994078dd682601b90410bfda2045381c098
layer Via4 165462 79f94f2d7a26e46416740ea0689d8ae3694c567e183044498f82f6a2b8ddd536
layer Metal5 39464 831e40662c65624115be4432e652edfc0006f9dac662e1d1b5e5d24e020cd1ae
layer TopVia1 45372 7de0b91ffda171fbc27e85cdacce8f4ce0678461897c031ba161cab87fa1b5b5
layer TopMetal1 10138 fcf10d7fb73b64358a1d268c1364fcaec90364263378f76eb778683707e6d77f
layer TopVia2 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
layer TopMetal2 0 e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855
