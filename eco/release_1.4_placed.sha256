# Written by scripts/placed_digest.sh --record (flow/placed_digest.tcl). Do not edit.
# Made from release 1.4's final database (flow variant eco, 6_final.odb) of run full13, a build of commit d72244c by make at NUM_CORES=8 and ROUTE_CORES=14.
# The digest is the SHA-256 of the listing: a line "name master x y orientation" (DBU) for
# every instance, sorted by name in byte order. Each master line has its count and the
# SHA-256 of its own lines.
digest c98c900fbb93c12a96142042dbda60553a3d2087222701ac00d302900f78e937
cells 170547
master AND2x2_ASAP7_75t_L 2479 6f883f3e35e3b9189c88da4ca8bc2c3397d1f2cdafdc4f800b78fa562d41625d
master AND2x2_ASAP7_75t_SL 54 8e969637299ee733574d964f6dc12c9ec5449f5787135802d98aaa2bc240522f
master AND2x4_ASAP7_75t_L 1 6e3910a3f6fd9e5b743770bc0603f7aea43bebcf50b775a770ac40f2b98bd7a6
master AND3x1_ASAP7_75t_L 1115 272eac67825afb186a4b57fc52a99a92c24768c229db10270d05aa4046040f96
master AND3x1_ASAP7_75t_SL 25 a782ad1fef23af5b3f115ec6bf27a50c5aad08c92af0d5650ba601da4fdcdfdd
master AND3x2_ASAP7_75t_SL 3 13ad0b961d2d8b5a957359bee5bee1199e8fa69d69d2e37a407153942bbda6f0
master AND4x1_ASAP7_75t_L 65 3285d1b8568c6c4ce36464340829a9afca2da5a94c94faf61856893135f00fef
master AND4x1_ASAP7_75t_SL 164 b30c3577a66bee0053f79d9cba751ca23ce199fb7dcc7f6e17104e1d5fa7b537
master AND5x1_ASAP7_75t_L 32 49eaefaf87a4212415196014e5ae2e1f90514367c69576eabd70eef0eb407080
master AND5x1_ASAP7_75t_SL 10 0c08c98cc5d30efd6cbd10c2b81a9d4f2c0775729e0a8d2e710292951cc90c54
master AO211x2_ASAP7_75t_L 17 adb9e52d48849f423cc12f4969913fcec079b422d99625f5448a03f818142146
master AO211x2_ASAP7_75t_SL 10 9f0b0134902ba3fc77d11c623381ec2efdf8626142a03392556af7f773dae869
master AO21x1_ASAP7_75t_L 4033 8adce7fb83207b09cf8f3e412fb76e305481c6a31e2c6c20da9017d4bf9dff4e
master AO21x1_ASAP7_75t_SL 45 477eaa634fae74b5d92fb4a5c6f9238dd9713c2821825aa5fb8ad7ce018fc246
master AO21x2_ASAP7_75t_L 3 c48532a633565b6cedf04a16721eafd4aa61ec7ff6d39caf15b8b0bf6214f09b
master AO21x2_ASAP7_75t_SL 9 08c430a1631d136462b621ef9b7b385a90d487500fdedd2936ac2d50bb6c93c7
master AO221x1_ASAP7_75t_L 178 7405fdcf4757c8f26820f4ac1d5536d91af56a78b1ff26774b8157d8ef2f95d3
master AO221x1_ASAP7_75t_SL 1005 5c47e670b94bdd902995e3973b79cb2c2098daf82a4d0044fe47897cb94aa5b8
master AO221x2_ASAP7_75t_SL 2 cb8739892e4d8b6d49d70f9e20a309aa08d335bbfda651a04f6420c14f5cd47c
master AO222x2_ASAP7_75t_L 26 6e89925e1bb2610b16f046946eb20836148dcabbe161f2aebc95220161ceb378
master AO222x2_ASAP7_75t_SL 1 c4a6e6f5fad6bb3aa8fb90bb7e09887d9f0c4f75606b50e83bf5a712b8992248
master AO22x1_ASAP7_75t_L 252 f34099dfffba3e2f8f407b93a45954a865154c6fcee7fae36d867f0a9d17c3b0
master AO22x1_ASAP7_75t_SL 84 4e4fd4599bca68c4bbbd4d6a428a2131b8a5dc9e519c6e525fe274bbc4d9b7bf
master AO22x2_ASAP7_75t_L 1 e1113d4e4075ed75f518db7c6edc681cc6c7c93f71496ba9574369dc26265f05
master AO31x2_ASAP7_75t_L 27 a5fae39c3491f4d723fd1c71d5e6921fcb27b6aae5ddcdda97c9baf3996b50ac
master AO31x2_ASAP7_75t_SL 2 5d5448464fa662137267ec6dc7a4deec858862400573addc97df537ba2ee6d67
master AO32x1_ASAP7_75t_L 489 166da669f566e16f24acd902fb515dfd3be1da661140505d4b35ff033986e5a7
master AO32x1_ASAP7_75t_SL 42 ab6e228f3e2daeb1809f0deff890843653ae9d11ece9a14e64d49f0b2bf8b509
master AO32x2_ASAP7_75t_SL 1 101fc70fabe6b2dd7d6e71c07cd5a70a0dd55c5b36822fcbb168b4ad6c01a409
master AO33x2_ASAP7_75t_L 10 cfc09f9718505c66835ddcdda5929788aba906fe9c391dbee5219d8068fde0df
master AO33x2_ASAP7_75t_SL 2 8de3e6481a0d7a52a5a5f994b16be5454d36b15992d88e45780de487cd927b7b
master AOI211x1_ASAP7_75t_L 101 1979bc67bd71e034505cb6e6554dc78ea2255ae1168dbe9416a7e0b920c55307
master AOI211x1_ASAP7_75t_SL 4 a40937991c793717feba6da5e7c976ad78d1135884d76bd6b395ea1def7908db
master AOI21x1_ASAP7_75t_L 848 9e6359c7a5ee3ae7a0dde71e3ff0bbba57316e536f8223e329934216fc2f3a76
master AOI21x1_ASAP7_75t_SL 4 70bc632124531c95b8c5459a955b18d06380410379497880ef96db8f83661560
master AOI221x1_ASAP7_75t_L 34 baae7e841385638af2ffc4b2feef814e93a41810a784a145287c9570f572343f
master AOI221x1_ASAP7_75t_SL 5 210c333e166d122ee0c4384e998283e9998a77ae85774c81f81a13db50d89f37
master AOI22x1_ASAP7_75t_L 285 5e28faedc542a19aa88a88533989088c4009b165771b76403e1acee366c192ef
master AOI22x1_ASAP7_75t_SL 2 f1d4127a6677573a57fd76f01765ceafe508e9cdd0366a37f8185cb7c79a9471
master BUFx10_ASAP7_75t_L 95 55ec29cfb7fd296df7feb6234bea8f389a7dc11a0c62129f2c2da7b2160b2dc0
master BUFx12_ASAP7_75t_L 81 6181964921a0f8edbb193be13cce26239777b7e4f717b2b4714a5bf05c0097fd
master BUFx12f_ASAP7_75t_L 463 8e94e57d34d7b323f0ba7ba02f33bced2a8c0617a3a7042df1adf1009f547df2
master BUFx16f_ASAP7_75t_L 483 7ffd8498347020755a62ca5835cd6f24a77743d07fc6affd01fbe50e4362b956
master BUFx16f_ASAP7_75t_SL 21 343f0fff3373d32c99d8f546743d6e3bce4dc4af5cf0d01b92fa2d0ffb44ab4e
master BUFx24_ASAP7_75t_L 174 7ddda9c7e7bbc6c9402fd1b271ae05dbe799d41ccdd6cfac210865462b4b116e
master BUFx2_ASAP7_75t_L 3559 3564302d965dc4b9c8003f082237d9dd881d7339379ec6df30da90ccad23b906
master BUFx2_ASAP7_75t_SL 5 a49ed314df161da02c048442a7a2ecb680c854acf25a745431b744b59c4beb7e
master BUFx3_ASAP7_75t_L 538 28ef6c1400739ace7b30f877db6bf7dfa9558debb2e884d0ac41b6e53cba508c
master BUFx3_ASAP7_75t_SL 4 8cb75a7e98d78ae170e5b5b7c3a7dea048cd9b03b4d6a00271ef7c3e0b263aad
master BUFx4_ASAP7_75t_L 2 703dde7556d12a01b2d17790183fa83e84bb228238719156d59eaf7b6b9e3353
master BUFx4f_ASAP7_75t_L 96 81a5f5ce3ebb58a9c3809e08d7f4a22b618b96d409d8942188d49df168191fc7
master BUFx5_ASAP7_75t_L 221 4935c052d76476cb8209b302f0957a77e1b0ac363ae74489e0891d2a6e7bb648
master BUFx5_ASAP7_75t_SL 1 b171950bcb21b2ae3202acd18d58ac6dfc5ab03ce56517072fa4ce98c2ee65bc
master BUFx6f_ASAP7_75t_L 203 76bb331ae2bf9ae63d76cc14d7690216f3b47b3179f4756de439bd3290e51593
master BUFx6f_ASAP7_75t_SL 11 6269d0541a9a9ef837f1590d2c08d294d6f967b581e0007eebe66a578b256d88
master BUFx8_ASAP7_75t_L 50 6687cf2f849831cffc5a05b34b146a600e3e0e131a0510ef14d0e1885e732ea6
master CKINVDCx10_ASAP7_75t_SL 4 e0dc4cdfb3dae85fbfbef6a3a7eb5f6819406bdd97b48e2c1c3f64b3322378f4
master CKINVDCx11_ASAP7_75t_L 3 90013d6e5562f6b413a7a1e740eda248f540536bc02e2927334617458045fdab
master CKINVDCx11_ASAP7_75t_SL 1 d9a0815063cf08205d86d389e77a06f4e3ad0089a0935c9809f18c0d5844b96b
master CKINVDCx12_ASAP7_75t_L 3 b2f0e83efb9fa923820358d9bd12babba500cd38a72b8364d43ceeb44af5e499
master CKINVDCx14_ASAP7_75t_L 1 fc5a2984dfeb82d7bfa6e6e970403be7fed22f24b104e31d8249b01d8489431c
master CKINVDCx14_ASAP7_75t_SL 2 6f6b3507a1614fbe5ca379a6b569f620975f404b94291e05241fe8b49816f0bb
master CKINVDCx16_ASAP7_75t_L 3 4635e4347144695c87006fa8c7de1b9abc36a4f8bfdcbdfbc6fb2e6313ed4c21
master CKINVDCx20_ASAP7_75t_L 1 9172360ce575611e62321f897f16a46e3322c96a80c2f654681e3f69f7b446a2
master CKINVDCx5p33_ASAP7_75t_L 8 77edb6f804cb5b6957af705b6daf3dfe7224206d3bf24fb83a9a337bd9578824
master CKINVDCx5p33_ASAP7_75t_SL 9 bafe837da2eac740e87c892751a3ffc17fd3852d9cfc81c5983929f0dfa0ef7d
master CKINVDCx6p67_ASAP7_75t_L 4 62b5d432b04eca454c8eeb104e8dce01511d14d25916004ae01354f7cb220cac
master CKINVDCx6p67_ASAP7_75t_SL 15 4299cacf6acca9755b8e39a59412945b6430b53ccde6f8a757b4fb5de2c3dd41
master CKINVDCx9p33_ASAP7_75t_L 1 34a51156f9e265fb84475d5caf3d7a72a328059f064a2404dce0edcc12461224
master DECAPx10_ASAP7_75t_L 28810 2b024a7f73a947413653d5123bdec4f146c94f962a33477c0a8762fc3ee76806
master DECAPx10_ASAP7_75t_SL 2068 36ce3e93ec737dcd8d642095ca5d14b091c84e5b2e61445a2aa6100ff850e2b8
master DECAPx1_ASAP7_75t_L 6865 20407b9779f284a9e3d3eca2953cbf89931847e170f4409ce22d691403aacb51
master DECAPx1_ASAP7_75t_SL 751 00f5347dc254202bc063d64c17a8d70461058f37987eecc942bdbb294f56f325
master DECAPx2_ASAP7_75t_L 8659 968be25dfc76749ebd51810655005b287f31260e3f23c2931ec4bfc8ff92d128
master DECAPx2_ASAP7_75t_SL 965 2e65a804202494cf8563eee9a3e615561ed8826c31bdfafab339b632c6daa554
master DECAPx4_ASAP7_75t_L 5760 faccecaf95d813bc2f0d293876538c6dc0e0a9c3147da1c1effbeb4ac3fc8a5f
master DECAPx4_ASAP7_75t_SL 656 9e611cb6b314dc0d2859585dd9d8f41549d8835756e3cfc120f20fe74314dbb1
master DECAPx6_ASAP7_75t_L 6790 fdeb6c44970d29dac1bebdc301b22d3d8f1966faecc0dfdb39ec5c27c06f6e9c
master DECAPx6_ASAP7_75t_SL 815 0246249025326f61a930db9633cfb7d8c8ee481771323f65f1f24f78c5afa166
master DFFASRHQNx1_ASAP7_75t_L 8 f292dad8d17919eaddee85b5def5205d2355fe7a2b715df1f1c19afc144622d0
master DFFHQNx1_ASAP7_75t_L 182 f42308f2dc3c70afe9b957953bb3fcc6da639e24dc44b4476f72181f1e4c3c3e
master DLLx1_ASAP7_75t_L 2 cfbbcb9fcb96bc8c6bf5f0ab814a00d4dde5255a7c78ecf80f58431b03dea47b
master FILLER_ASAP7_75t_L 15405 6b565370daabde58a9d80696470cfd8c282db64f14fea0c8cd29fa5bc0ce7352
master FILLER_ASAP7_75t_SL 1745 2c14e078ea50041a8f8efc074d3f2b20705f2b27c3ca265d49b13d46884a6373
master FILLERxp5_ASAP7_75t_L 19620 47150f70a23bcbe8dd610fd0afe37552da616294c9f438569613e5b3a774f3b0
master FILLERxp5_ASAP7_75t_SL 2237 2f56daaa9cda08e915d2aad6ebf86613fcbedc1104a274f221ca12f1d7da44c2
master ICGx2_ASAP7_75t_L 19 d3d31c00b0a568cab8b58aa90687f77daeec72b2832cf258cd8fa4e17ecc7481
master ICGx5_ASAP7_75t_L 16 332c00b56cef1daac91d174216250b4efe8bb53cd481fa35e4898bdddbbd82ea
master INVx11_ASAP7_75t_L 1 23d76eda3e887b15cd1e32a5c976fd5143f759a8fbda080d53858ef5606f0051
master INVx13_ASAP7_75t_L 1 3421cd8e1036bdf63812e8fbe1a6bf49564474a02ce6f5dc7c49f845642e1c33
master INVx13_ASAP7_75t_SL 2 1d7768e457b87b96738b7ffbc13e9900ed8e14e6d6743e3e1273be67cbdfc1c1
master INVx1_ASAP7_75t_L 5667 4c2fb0eb8176995b7784a07b4947cd8e556257a4538aa8d430b2308fe5662233
master INVx1_ASAP7_75t_SL 34 6b0833085947a9ec7ced3b0a1efa921cd8b4127ad8eee964b8f04fde09bfd810
master INVx2_ASAP7_75t_L 126 60e325444725b5f7e8e1e72698943e86a27213a7c951238b9b8b550ae73e7b36
master INVx2_ASAP7_75t_SL 5 546fbec0c15e4b7974e52613902aedf20a1976b251163096396d4d0d91a05901
master INVx3_ASAP7_75t_L 40 cdc6770ff95de1d0d38aa371a4a52c29d771435198d137e9fc36745f68a8e9a9
master INVx3_ASAP7_75t_SL 52 65e22a66c28e023f467a7f9d8e6565114d25e172bb77dc8244a633277f7a8367
master INVx4_ASAP7_75t_L 10 c39846d384ffb625565dcc2b3115945e67b45268524b3b556087539e59c6d98d
master INVx4_ASAP7_75t_SL 46 511d32230687f14126ecc342337edb9a558fb73f6803fcfc860463373398b36d
master INVx5_ASAP7_75t_L 24 b9b92bdd8216970a07ca4447d511c5d818bab5e626e901813ed53024406ea6bb
master INVx5_ASAP7_75t_SL 3 b67593a9796dbc0062a3b8b1421bde5e4b86fe980e3872277609302cd904c825
master INVx6_ASAP7_75t_L 17 8bfbaa74f0d592799e4f51b9aa38c033b8d22a524f24fc2a8b9c9d05e8dc6c04
master INVx8_ASAP7_75t_L 2 12d668def3fb3e0cf58fa6ef74f494e0c9bb6ddff0d87e7b4fa9c9bf16fc435f
master INVx8_ASAP7_75t_SL 10 2514d687d43eca9d16c2223dfe16070d8d75f617c38e70afb99d77d1adeb9e29
master MAJx2_ASAP7_75t_L 2714 6ffb57794ef0d452ed71fd157af6de8a8d097db8d6b472cd96dd6b87bf47fff7
master MAJx2_ASAP7_75t_SL 78 40de7949b4819004137a16190d1b4411d31d5d6e2989916c3144e188da6accc4
master MAJx3_ASAP7_75t_SL 1 4434d64c2f427e6468eeeb93afe90e23690179de9a6e752f26717919a24ffccb
master NAND2x1_ASAP7_75t_L 5506 145ceb6b12b1a28ef6c53e166fbe992f55b2c2fee0c9e26ff89a2f5caed12f9f
master NAND2x1_ASAP7_75t_SL 49 321fc259091a15c3f11ec398f8255bff9228de532d250c6f5516a4fa7d4183a2
master NAND2x2_ASAP7_75t_SL 1 a67f82512d83fba821a26215b414f0e9e3353cebd335a31f62b33b348eacac35
master NAND3x1_ASAP7_75t_L 26 c5782b74c8491cd8ad52a2b74bbdd50a68c07c8653670b22df5a371228827268
master NAND3x1_ASAP7_75t_SL 3 5a03c92730fa199a84d50d02b385523e9b013bb5c32b170bde7c630cd69ace56
master NAND3x2_ASAP7_75t_L 1 1fbc843c6df35ead9d2b9bacac84426131cedf0d8f63c3e02ec4016bc7b31f4b
master NOR2x1_ASAP7_75t_L 1855 b2b7f9eac9280701d3a1187de445ea21afed2740302c8a3fc9d022dcbe0ff730
master NOR2x1_ASAP7_75t_SL 13 1981edbc35ce76fc46d29fe96b28284a4db2bb6f2ee05581be777eca9b6076f3
master NOR2x2_ASAP7_75t_L 1 de9cf2543859866cba7e1e0dfd6f8b9f2fc547ac9d2be778017d9bf06a63b1af
master NOR3x1_ASAP7_75t_L 35 a8f1ee0bb27be4181253854c9394a7431ba13aeabb861ff6356f8f570679385d
master NOR3x1_ASAP7_75t_SL 2 a5c3e40e4bd34ad033170b132506a0aa9db8a93f58417250338fb4ff0a561d01
master OA211x2_ASAP7_75t_L 1764 0265f6fe1aac48ce78e8e57e7cfab2f308058f7d6bfd0b4eca8febbf6ac247df
master OA211x2_ASAP7_75t_SL 3901 00663f55bac04383eed1dd437840cc3666a9e4c7b956fafc967bc6876df553c7
master OA21x2_ASAP7_75t_L 1704 a3bc54fa30e2bb19f6cf2845e07bdc392661dc95ffadcfc28c0cbf29fd709073
master OA21x2_ASAP7_75t_SL 37 37751d7fb4406f8f03eb147dec63c619ffb9c86274e3a3565d88e18ac2de65e1
master OA221x2_ASAP7_75t_L 4 48752f1fc08aead1e8941a5af6e75c60c26fc4f7fc1f46e63db71b9f15d7492e
master OA221x2_ASAP7_75t_SL 5 02fd430008170bbf9e08a3268a5178a3632dfd2c91a45966e9b0a263cc75fb40
master OA222x2_ASAP7_75t_L 60 7196d2ec0b21d785eaafb5bf406a460fc378a56821f822c18880b17ce7dfea99
master OA222x2_ASAP7_75t_SL 2 509eaa2bd4e349f19ab12c0b5a2f0e2807a340fcafea603ae1d46e7cb9a6b862
master OA22x2_ASAP7_75t_L 1455 f87948eee64c485ded0a2f677af06e21782d6f3591ea614a8169a3f36984e878
master OA22x2_ASAP7_75t_SL 11 534d68f835ae20c2815af5f3d7b7c5033cf3cc9490ea6dbe42d7f7ddae95fa66
master OA31x2_ASAP7_75t_L 36 52aab766534243c359b5470e8ce790252efbdee1d8f3ba7d1e0caf29c231461f
master OA31x2_ASAP7_75t_SL 13 b19c022501a5f9b21c2ee66d1951210ee7dc6a7fa473d73f4ccfddf3752f852a
master OA33x2_ASAP7_75t_L 9 5f97234db8dacf8fe5395b70244780b4465178a6fb8c592237ea1f7b3922f7d5
master OA33x2_ASAP7_75t_SL 1 8178f9c37125c7c06875be6089bfc794c3062d5ef5e2d7685084696182a329c4
master OAI21x1_ASAP7_75t_L 571 e7074193251c89a1eeccb5098b9e8b06620234ad6b1279eae1660189f8178e93
master OAI21x1_ASAP7_75t_SL 7 10f06a189279fff84c56fd78effbaf836643148e1655814e8df2bfffbbc40323
master OAI22x1_ASAP7_75t_L 712 43249a4811893c318f37c6a4ae42893c3abc4c60c8f7d9a5b9cd3ca63486a258
master OAI22x1_ASAP7_75t_SL 8 fdf77999bb50f467f42834729171b61d773d5f76e69ab56c627aee0909ab9cc2
master OR2x2_ASAP7_75t_L 316 b695d6759b75f38c7d898a61ad9cf276f3a34859b1cc65bc48cb2729e5a4cef9
master OR2x2_ASAP7_75t_SL 458 59b54cee517a8feb3ae43ec4843f136a2f2478abbc3927a0e424b399db71cb44
master OR3x1_ASAP7_75t_L 1360 2ba5c137e07bf796058b3bdd7d03e364e2ff0e42f459f6a042d9c8466d0e6432
master OR3x1_ASAP7_75t_SL 53 f3694cd4fe276e8614f90909f13587fe4873847b5b2dc2077624cdc98da1d9d3
master OR3x2_ASAP7_75t_SL 5 7add9c7aff47b38e2e5860a01d8878c65c4f4baf42f64353f4b86d8960a997c6
master OR4x1_ASAP7_75t_L 80 4c418c693df8bb9092cd09ffaf8f36884c9b3f23a2320b67f9485bd864b29f2d
master OR4x1_ASAP7_75t_SL 86 5fb8b93e6094ad710d1b9ed9bf70d9fe446fccdaf6d271e895436768f5a9588a
master OR4x2_ASAP7_75t_SL 2 3c10be4a9e3abdb8a594213188ffd6bf6bc207fe3ca249fd9f4a34353d2ed2c4
master OR5x1_ASAP7_75t_L 4 400868c5d932e27bcd31ce3376d6f38b1860295516dbe1488d06e1aee135e4a7
master OR5x1_ASAP7_75t_SL 34 2b50b2e96dadc527c93810d86b716eb95676829fb0f9e019f1cd8705e2b54311
master SDFHx1_ASAP7_75t_L 7791 99d4039b3020d56d91a272bf76850cd61fca82519128bf66829b612a06b3768a
master SDFHx1_ASAP7_75t_SL 82 7d70e8faa17b7e67a631859f5ea7d002df5e79c89d1199b097a38db344aed1ad
master SDFHx2_ASAP7_75t_L 46 fc41df524fc78a3314615d90c892797331719545cc07f34d8b383682b9bddaf4
master SDFHx2_ASAP7_75t_SL 13 b44f1c51ee866c2ac94914132c95f7c2f947d735d291f16cc384783bdf5fc84a
master SDFHx3_ASAP7_75t_L 26 00d82b00968e6f29b4ebb135fd368f207727ed5092be794cf640ad83d41401d2
master SDFHx3_ASAP7_75t_SL 2 59557c891675dd3d8d5824e2f5557a2b9a1b0635bf9259f51e457815fd0efe8a
master SDFHx4_ASAP7_75t_L 29 c1db881e75a030f739ce74564d5579e4998645ff0c25fa6f074b6e94c0f6d83b
master SDFHx4_ASAP7_75t_SL 5 e099bf5fe9209089c99f0418040aa3f55f91dbedef158a9043486050a3cc6173
master TAPCELL_ASAP7_75t_L 5358 9f1a1ced9615617c523c35c5c266d2157db58fc506bb56b6b9975e89123e5720
master TIEHIx1_ASAP7_75t_L 12 9f4eab112aad35b1a0af012cf795f7e242a85541e1a035c8d690cb44d1023903
master TIELOx1_ASAP7_75t_L 91 060fb55714c20b523e420828e6b8df5ad5669bfb494c86cd369abdf7a2d3c396
master XNOR2x1_ASAP7_75t_SL 6 ea3c7aad730769a13b997fea6797c330027680ecbc1c61fb829baa06108d75f0
master XNOR2x2_ASAP7_75t_L 7081 e5327892255533e6d3e6363a3049c652628c654ec380596cd319e7110ddcd409
master XNOR2x2_ASAP7_75t_SL 51 33d9a6015d42b245d4e37e121f1af22a9653560ae2b13520a51ca8017999ef6a
master XOR2x1_ASAP7_75t_L 91 9b1e751385e8e6a87ba075dd2da9b3f4ea7d3fad943a66cc6df04dba8ea8d726
master XOR2x2_ASAP7_75t_L 1914 2ade3d485c3ff81e96792ab55bbb92366c398e8463b2ebd225970eda0143e7e8
master XOR2x2_ASAP7_75t_SL 5 5ed4ed24587420f1cf5e940fb2ccdf669a3b59a2c43880ac6321eb2eff7b9ac5
master fakeram_256x64 16 bc8f1870c157ce95efd8654967761add0b55943fba64ad4a0c92b5d8a7501f9c
