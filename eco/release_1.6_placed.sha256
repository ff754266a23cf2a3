# Written by scripts/placed_digest.sh --record (flow/placed_digest.tcl). Do not edit.
# Made from the final database (flow variant eco, 6_final.odb) of make signoff at NUM_CORES=8 and ROUTE_CORES=14.
# The digest is the SHA-256 of the listing: a line "name master x y orientation" (DBU) for
# every instance, sorted by name in byte order. Each master line has its count and the
# SHA-256 of its own lines.
digest 78465fcb06f6f8e20c346fc55900b3be86cdc8a4f1ec482252972d91b9cc738f
cells 169980
master AND2x2_ASAP7_75t_L 2412 e715a55293e7a5932d6469755f997f056a292f8578616653567f6fad21961716
master AND2x2_ASAP7_75t_SL 47 e4d917bf18b069f9e84418d91096b0142ff9c8fe19e1b9c061729a7b731a3987
master AND2x4_ASAP7_75t_L 1 aaaeef656734aa611806ed20eb97b2f768afe4bf001c5d3826b46b6184c6f4a7
master AND3x1_ASAP7_75t_L 1102 32ce7aa7ea6ad0aa7682dbc0b2262606a8e20b2f4a480cece3b9bbfc459a0bb8
master AND3x1_ASAP7_75t_SL 12 98210012a16e70eac5080bbee9e0a28cb7a9df0e976fffd77530ed382a068c1a
master AND3x2_ASAP7_75t_SL 3 3e00d112b89e06bf0dbcce77fbd3ff22f6a07e71ca5158856a74b142210f6ae8
master AND4x1_ASAP7_75t_L 54 726347c97d084ec78594416f574c44eae70766d015426e8dcf0a8fc142fb8afd
master AND4x1_ASAP7_75t_SL 160 676a8199be030e92f204e9a15e9f5c5f56d21f7246969ac43519de6c4d345688
master AND5x1_ASAP7_75t_L 25 b590012cf4669a44eb888c1d62752806e7234bcd01d583ceb1fcf573f05d4a45
master AND5x1_ASAP7_75t_SL 9 686962ff13c1c71c5b385b56f621299e02c4eb206059607c9b4523b1caacb1de
master AO211x2_ASAP7_75t_L 9 c7632b50a5c2aba6bdfc91f0cb5b0f3ed10b7e10b33bacc65b1e4305838f156f
master AO211x2_ASAP7_75t_SL 6 d7833d96f9a58769cc357133b961ef3511f9ae911cafb5bffec3aaff3605be77
master AO21x1_ASAP7_75t_L 4148 3c49840f8b53bb5075bca408f2758400a30c1bac9e6ff973542835d41816afd2
master AO21x1_ASAP7_75t_SL 38 62b5a94bb488fd2d651fd37bf88160c7c663b28452c23ebedc6c854d63c41c1c
master AO21x2_ASAP7_75t_L 3 095000fe596cf36e73c1d80957de886550c52558b35908ca1face2840ef130ad
master AO21x2_ASAP7_75t_SL 6 6ad7bb37c9ee6b16618de307be36b3a0d222932419506ba24d85dfe882b8e5f9
master AO221x1_ASAP7_75t_L 144 5b7993848a41616509430713fb9431152e95652c3bfc76122124f5dff9b9ab08
master AO221x1_ASAP7_75t_SL 1047 a31caa886963a18dae871f6804b35c4accf0ad84d27243920d5f3a25574417ee
master AO221x2_ASAP7_75t_SL 5 6873784cb77e6ffba35a536f82f7dbedbfb5d2b0c10d1d3caf15b474a95133be
master AO222x2_ASAP7_75t_L 21 ac56c62fa1cd52e6cb21871c391b7505bfaac5d4fc4667b26188b7e118e4cb13
master AO222x2_ASAP7_75t_SL 3 2d029cf65692cc002b2e7eef37c0da5581670fc0be31d7fdb8c1ad474985f50c
master AO22x1_ASAP7_75t_L 254 608be17ec1f26cfc821417da10bd18118004039ea915d32732005611652947ab
master AO22x1_ASAP7_75t_SL 84 1b602cf8f14f7f9fc6b213dd2260a8f5e6cab84d2bdf8f5561ff59cecfb6b03f
master AO22x2_ASAP7_75t_L 2 2e85039d2832c554b3c09c1b845590e8fdbab0412d6b6e40ab77f26c5cbcf06b
master AO31x2_ASAP7_75t_L 17 8a50fa12fae6c3f18cedab46913eb696687109774d9c30528f87bc06a0f9631b
master AO31x2_ASAP7_75t_SL 4 6f13e9adfaa6125a246c2a6e6084e67c5219f1b73d17a025df052b2482fadbc2
master AO32x1_ASAP7_75t_L 485 fcb25e902748f9e4b3408cbce03209f234c4bea940bab08ccdb89d2427482eda
master AO32x1_ASAP7_75t_SL 46 30c296bcb5697d2b1ed448a4a7263273780578c4ab851fe4bb3baa4b711f3c53
master AO32x2_ASAP7_75t_L 1 905932294ffa8b7c1b2fd4b40546b89e4d2536f89a7b064a61f05504758e2e7d
master AO32x2_ASAP7_75t_SL 1 486f48975a9741696bfce758329e317b50971cc973c3638ed1f5d7e15c807418
master AO33x2_ASAP7_75t_L 6 bd8517c50d9999385d204416b6e490433a9bbcaa3fc23fad2b1ec444bb907fb2
master AO33x2_ASAP7_75t_SL 2 fbeef0188cb5ecdb232b53f06e632721a51979563786adbf2e14625a5f9fccf7
master AOI211x1_ASAP7_75t_L 85 8fc32affcdaae58cd00b55426c92d06d8888c2f20f6dd27a1b58b85a78975e2d
master AOI211x1_ASAP7_75t_SL 6 a302145cfd7db58ed9c6dd921faa71c9a679ff493b38c29adb5a4193d3191d4c
master AOI21x1_ASAP7_75t_L 839 2d40169823a5d622017867eda01dd8f2d2fb1d62230abd8cf196f635dab3a210
master AOI21x1_ASAP7_75t_SL 3 bc9dcff5a9f049e263219790dcb858bf096946d1c3c0049a7882d4d34a07ce2f
master AOI221x1_ASAP7_75t_L 31 d2b3d05d1f9fc0200f3e57fd7484f14265da0755e77a2c9c4f3bc35dd47d3795
master AOI221x1_ASAP7_75t_SL 7 d0a90d89550a6808ff2d03a619c05699c7556351cb25288d58fdd3d70b59840b
master AOI22x1_ASAP7_75t_L 280 e44597c4c846f7efbbc0f8570a75373e9f3c80a1bc746caef33c61efd16a5cf8
master AOI22x1_ASAP7_75t_SL 1 9a735970f3029c34569bbb06002c47a3776b7e649d1fd68934bd2e8e9674c176
master BUFx10_ASAP7_75t_L 79 56cbe579e9eb1844330d4b49dd62dabd782a78a81387c95a933472ca0c7cda8a
master BUFx12_ASAP7_75t_L 92 a071963b5b6d7ca4565f6f6c2e41506e1e83d2ac9c45d2638cf4699bdfaf54a0
master BUFx12f_ASAP7_75t_L 956 ba02ca9e2ae26b95d80f038d5fc80f956f4584a1ff54235c7d5e5fde55068115
master BUFx12f_ASAP7_75t_SL 1 26dff1e5d08b356583d368289c583699266823d7850ab15a6cb699e2b728f69d
master BUFx16f_ASAP7_75t_L 129 c9d9892d4cac37c8ae7892785721d7b11f5214fb815265094907ad2941d2ea71
master BUFx16f_ASAP7_75t_SL 13 64e015a9a89e2b5b4598444c6cc4baa6d75f828391a3d103d1d4faa71e1a1803
master BUFx24_ASAP7_75t_L 16 36444c76e283f0b1a189c7a2f6b82f812c4606475f86913ee8db8a1332ddead1
master BUFx2_ASAP7_75t_L 3498 26fab12802166bc5bf93aca4593d87205d8d61577000391da5c1afe644f693e0
master BUFx2_ASAP7_75t_SL 7 952319bfeb566d9200c806aedaf0f2e85c2b39652b4af2eeaf82366601f208e4
master BUFx3_ASAP7_75t_L 459 81bc5a59764833cd6139dd6fbec16b476f13e96541dd24f1096d6e70ed4c3f42
master BUFx3_ASAP7_75t_SL 4 2a5ae548428475c908bb252072773a9dc62e913788d7adba516db6ba1450154a
master BUFx4f_ASAP7_75t_L 84 2f088c9b3d937f9c7b12b3cd64f5949ab2b8f4ef60bb468cb663660d2d0c7d8b
master BUFx4f_ASAP7_75t_SL 1 3d5c6c1db552f0625ee73f053de8b1262037ec14ba7861168f3f54a2b8d51a86
master BUFx5_ASAP7_75t_L 218 e3825c06a1c4d359e65386d6c902773666940fe8878fcca64adf8372d3b9042c
master BUFx5_ASAP7_75t_SL 1 a0df84408c4b44f90af873a7ae4cabcc28cbb84af22637a15bfbcd3174ae58e9
master BUFx6f_ASAP7_75t_L 136 5795b414c208b0622b2ad948009e0e7ef5431900b8348d6270f0426a25198d8d
master BUFx6f_ASAP7_75t_SL 4 e8b5a298f56401367b2e1cbdd480ee80c18ec60a0eaf657052ecc7463a191a44
master DECAPx10_ASAP7_75t_L 29556 614288fb11ce05708ecce6319ed59df8ab739cb9d84e6e783902fbc15ffebed4
master DECAPx10_ASAP7_75t_SL 1736 e0b1e93fcef2cd384703137f3a367a7403466f5eedf1f15afd5bf9812d480e0e
master DECAPx1_ASAP7_75t_L 6812 e14f4a1a748d57b0f47c9af666220d88fa80eeabcea700faffd1aedc2f7fd5c2
master DECAPx1_ASAP7_75t_SL 807 6fb70e532f439e55b69c3264d77cc4c2a35cbed542bc0f2af434bee5dcac1450
master DECAPx2_ASAP7_75t_L 8661 0f3245ae6bd76df9609ec080ee3f8b83b79fadf3f5d29e25b12d253fc169c51c
master DECAPx2_ASAP7_75t_SL 1012 c537fcfc4e0eb0dae62d4cb2588a1c0ee9c067009ac97912d5398eea106a4736
master DECAPx4_ASAP7_75t_L 5763 f7904275f1c084095c60887a1ba9a3ce75ba47b11b45081236a4ec7d8c0a079e
master DECAPx4_ASAP7_75t_SL 635 59bcb856ab40866e045ecb34c7d0b6ef54d911e173f9ca889644465b52cc1293
master DECAPx6_ASAP7_75t_L 6802 966b43312f3a7453d965a3936eeffc8ceae8cbce69abf4821e6948714acf5baf
master DECAPx6_ASAP7_75t_SL 858 abae49c45e8ad10d5a2a2d2d1d33a417030bb7974bec6d752c06906d70bc87e2
master DFFASRHQNx1_ASAP7_75t_L 8 5030f2587388df6d74c6a11861ced32c4a90e50300655783cef129b304e655ab
master DFFHQNx1_ASAP7_75t_L 182 f42308f2dc3c70afe9b957953bb3fcc6da639e24dc44b4476f72181f1e4c3c3e
master DLLx1_ASAP7_75t_L 2 1735cbca41f099f95c23ada56e57c1aa0721535fda88e76bedf64428751467ed
master FILLER_ASAP7_75t_L 15192 47091481d63c9fdb4ac930452f098e66d3b32efe62610c33851dea5ceb638659
master FILLER_ASAP7_75t_SL 1660 f0dd672ed4ed1b86d7b7f7a4c55b90e415ab25773a5fc4492bfbd92b64885206
master FILLERxp5_ASAP7_75t_L 19509 ea96eb6d47cbd25a13e38f05b9fef16d7e379604ed4bc57a594b4f5cc447b585
master FILLERxp5_ASAP7_75t_SL 2215 b3d1fe6239951f286915e3f83cdbc57b42fbfaf82b53ae4f723c77d4969d695d
master ICGx2_ASAP7_75t_L 17 61a1424db3c5b23a2594a1f19e578c8f54c7636b53ca4790c2ce9417f745c5e0
master ICGx5_ASAP7_75t_L 16 44c9c7ec07134df3cccbf1967be37606ee3c2d6382677dfe2fb2d287898507cc
master INVx1_ASAP7_75t_L 5636 a091cd82a67baa3f1b4cf2ce0b4eef5ab61957b3c6e07ddf46fc1352fc8e4a4e
master INVx1_ASAP7_75t_SL 35 f1e5056122594de225b0aafe8458857168d2e33d0db01cbb689d6c50f52559d7
master INVx2_ASAP7_75t_L 65 4c1a168b56a7ee269d1d463140bf739f856194653fa66c824f5a036f59b192a3
master INVx2_ASAP7_75t_SL 1 f513a5b4bffd2ce3142b91385f9528af6877fca356c5f1f0207de2a546f0aa9f
master INVx3_ASAP7_75t_L 31 02f12794d9c8d51ac994d04823e6bf179c0c0a7ab4d547d8cb6f09c3480a2281
master INVx4_ASAP7_75t_L 24 82e92ea339ca0647eef96b0c0d2f736b6c99366f2aa81434a9fb87dd5890adfc
master INVx4_ASAP7_75t_SL 1 051a175030677d2c47e214bbc3e5b97ee0bf7cb98fa8134ce421478b598c977f
master INVx8_ASAP7_75t_L 1 63ab729a002ac1dde638844dfc76352d36f3448d3fba5dae379915dcadb4c73a
master MAJx2_ASAP7_75t_L 2678 61684dc72ed40eedcd68e19e34bcb4cec19158a10d4f06ea7d82702192348b03
master MAJx2_ASAP7_75t_SL 125 0d9bdb70464af4e882ed1c83d341b43b78b92388c34529f4e18df0899fe1f62c
master NAND2x1_ASAP7_75t_L 5531 4285072ff270f55cabeaec5628a065e33d85002a9c433a1f90aa98c50fbaeb0f
master NAND2x1_ASAP7_75t_SL 46 cd243674232c4086c3a835ad22e81d7fede70cddd0ecea4ac8fffe51481333ea
master NAND2x2_ASAP7_75t_L 2 e875308c9520220d1a77b880a99fcf8cc147641ddb7cfea8ff267bd314e924f5
master NAND2x2_ASAP7_75t_SL 2 e7a77b7aa075906c4aff0ae30bbb636c1d7ec6be0ed730c6b39a932b0933ba43
master NAND3x1_ASAP7_75t_L 15 fbce50d8feaa097edb8a0fa07f8c54d802c3fdb021e1085bd4ae28de9ab03578
master NAND3x1_ASAP7_75t_SL 1 c43370a46cb84bf99a81366717d91a645a4f56ebd865be7713f153273472ea65
master NOR2x1_ASAP7_75t_L 1837 551e9a44391902675adab8b95e771b9fc2ae41cc805fa6c32938dede79bbd3db
master NOR2x1_ASAP7_75t_SL 11 43e029c4563b7a4e3265721bb16bbe22aa6ac1b9ea4c4c24a35b10c64b441cc6
master NOR2x2_ASAP7_75t_L 1 b74dec582434984760df4bb344998faa50a9d71fc2792233652f0db6ce4a5557
master NOR3x1_ASAP7_75t_L 28 57070793c659df4b792c52247ca28ea94c56eb956f2b0726775f5c481e64c651
master NOR3x1_ASAP7_75t_SL 1 f0d67268194722808a177cd422db718426707f2ccebb77b4e5f25c29570109f7
master OA211x2_ASAP7_75t_L 1806 0713792cded9e2cd99ddfa2f524e0545158b4d2399265e47330ebb6e803898e8
master OA211x2_ASAP7_75t_SL 3945 6aafc6acaad030138102c1868fc5b4249a27de32779fd28bf670d87533ec8d0f
master OA21x2_ASAP7_75t_L 1703 7478abb68377ac8969be6101afda8ed40e4a25ae47a1a168af63fbbd39f657b3
master OA21x2_ASAP7_75t_SL 26 bf9aa35fa0bd2c40c0f16214021ce886d36bfb7794e15f3971ea346dc8b32722
master OA221x2_ASAP7_75t_L 4 503ece7d424d043caa331af5f6ac0e4da44890b706ea2f389a249081a784a8fc
master OA221x2_ASAP7_75t_SL 2 c292f540cefda8a94b9386ecd4997a3fb7a8c764d0b270579dc632bc706526c2
master OA222x2_ASAP7_75t_L 66 92ede7c4e59a891a84abbb85f4639a3555f8f14a94104e3b65d6202672c454d8
master OA222x2_ASAP7_75t_SL 8 4da8768c3d6bead23f406239cc53ca0e19010158f8020c1c7901093427797c53
master OA22x2_ASAP7_75t_L 1490 965ed664674a165928d70d7dfe7d4a6c49fd2c4d12a6ea8e5467bb30c2648f56
master OA22x2_ASAP7_75t_SL 16 6726f686776fa32336d90692280f5b8027da67149ada1a8655d507b1136bd7a6
master OA31x2_ASAP7_75t_L 34 f6d175c324838eb2d2587b1416c1458fcbef93ba970bccd705f228023d8f7c98
master OA31x2_ASAP7_75t_SL 11 454ae0c010f3c881adac06e1ead009dd3ee3bb0463b730a982d2d65dfded410c
master OA33x2_ASAP7_75t_L 8 5678d1f18ea5ec998570e7558058591f3ca9728b82f5ee6c37b8aa0633910afe
master OAI21x1_ASAP7_75t_L 503 799ca4f9a2603de7d7f06d250e1df67d2475088a195872c6c1a31d23b5f7f6f6
master OAI21x1_ASAP7_75t_SL 7 b28bc641bc4a9fbc5614f17d2fd5fd5379ac307bb692a6457217e5759221b82e
master OAI22x1_ASAP7_75t_L 698 cee3654b297323ee00e546ded915e1ba01f6e3288fdc9ffbf5c798a12bff7d57
master OAI22x1_ASAP7_75t_SL 7 33a08e981c4b759384d0d13d1ba4c759bbd2589afb4a7711229d34f1d8e1ad60
master OR2x2_ASAP7_75t_L 352 92dfb8f89387e9ce91dc59e7242a8d7c80bf479a4590038ebdd9e9ab944a7024
master OR2x2_ASAP7_75t_SL 459 908ff287198ef924f4d775d976050c9eeab4feb9f788388d331af5e2971100e3
master OR3x1_ASAP7_75t_L 1373 3d370ec31d4c453d3f59c32deb45c35a471916f9999d41bdc31978345c6cfe3b
master OR3x1_ASAP7_75t_SL 42 afd64823d1cf3c3dec0980e00cdb3e68b59754e091e0073af95e3379d74d7418
master OR3x2_ASAP7_75t_SL 1 84041808df4b4e090d4775b599ea40ca81b386267487ba152bb8cf00090c3e17
master OR4x1_ASAP7_75t_L 54 b7115794fe006cf1914bcda60120ca3d769c73bf735ae618e749579746fa15c4
master OR4x1_ASAP7_75t_SL 93 14d7c66f014f40a6582d13cd528855f8c0a63350b8483250c8b34708d1cd8408
master OR4x2_ASAP7_75t_SL 3 43896e1b6e15156740dd681a1249231df8591aa0d5beef1e2e447b5ee01e58f9
master OR5x1_ASAP7_75t_L 7 592c85bec62ad2e68ee3a6c80609148ee598cfc319158913e058f3ce022ee739
master OR5x1_ASAP7_75t_SL 11 5e25c8125d87e8e539f3c8078f29a08e546135c094c65eeca1b301afc790a66c
master SDFHx1_ASAP7_75t_L 7769 139e20542ff77dd81db5bf925eb2a1792a6ab44bc62db27e9d51dafffc1e45c7
master SDFHx1_ASAP7_75t_SL 95 1ec5e87930c5125fded63f37aff158c610360017af0115733fcca8ddb46c3d5c
master SDFHx2_ASAP7_75t_L 62 db57fd395e697310f15f9f3a832a4ca06d207321c9f8a1b7495b7a15bf64da61
master SDFHx2_ASAP7_75t_SL 19 cae5ee48c094cbf856b40bbbc10edb0d0b437244f21f860f35b81d46d1420abf
master SDFHx3_ASAP7_75t_L 15 cd73be319fc827bec2bc677454920145b50d80abbd6b6c2d8fa75dfd7d3fef45
master SDFHx4_ASAP7_75t_L 30 b59a136f234fad1e4d42266dd3a3b40030cfa89890897ceba8b2ccd23ad80059
master SDFHx4_ASAP7_75t_SL 5 f4a7f8459a872a75218f6ec52024d641afcf0b94197de0496f2e45eba0e660a5
master TAPCELL_ASAP7_75t_L 5358 9f1a1ced9615617c523c35c5c266d2157db58fc506bb56b6b9975e89123e5720
master TIEHIx1_ASAP7_75t_L 12 60056691a063b4859fae7cc739f16884f29b450073373a23bd57a8a7cda223b1
master TIELOx1_ASAP7_75t_L 91 060fb55714c20b523e420828e6b8df5ad5669bfb494c86cd369abdf7a2d3c396
master XNOR2x1_ASAP7_75t_SL 3 7c6cefb356eb3c1a64c9a7eaf134cb9192146a1dd8ad58490a55ffd498296089
master XNOR2x2_ASAP7_75t_L 7082 10d0b974ecce7d73130bd542f6de702136c72639e248c45b465abd77984f6182
master XNOR2x2_ASAP7_75t_SL 65 8a069465e3a6372f3d64da6f43c79770a98939e6c5abb0ba142407b3dfe2c61e
master XOR2x1_ASAP7_75t_L 91 9b1e751385e8e6a87ba075dd2da9b3f4ea7d3fad943a66cc6df04dba8ea8d726
master XOR2x2_ASAP7_75t_L 1906 3fb6ecc74394e773148f8a023a71792577fa37767841ccb702b6ff43067d87fc
master XOR2x2_ASAP7_75t_SL 10 16f74eea7dadd1d77a3d2d8b8c68f3ea8f3d391005c1e11320f7f231acce8e82
master fakeram_256x64 16 bc8f1870c157ce95efd8654967761add0b55943fba64ad4a0c92b5d8a7501f9c
