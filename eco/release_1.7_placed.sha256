# Written by scripts/placed_digest.sh --record (flow/placed_digest.tcl). Do not edit.
# Made from the final database (flow variant eco, 6_final.odb) of make signoff at NUM_CORES=8 and ROUTE_CORES=14.
# The digest is the SHA-256 of the listing: a line "name master x y orientation" (DBU) for
# every instance, sorted by name in byte order. Each master line has its count and the
# SHA-256 of its own lines.
digest f0d55851d4b7263fa3e813339408c4497e39ab8c69a2aebba9dc93e4cf9cffa2
cells 171186
master AND2x2_ASAP7_75t_L 2312 db37c4f0e514df8a9a1ce5ae0f8249b74ac0f75a5c86865abe52911c4d6d3878
master AND2x2_ASAP7_75t_SL 44 95f5cd1228d57afea87cc798dc97261360424924a3045a758bbaebc42dfaff6a
master AND2x4_ASAP7_75t_L 1 3f3a7ba4ef18fee84d32df663ffa5b1b5cb6f7297641e03d3201b9c95a5e56af
master AND3x1_ASAP7_75t_L 1136 371f3431f7714bddecba00591f935b5d4d4ffa5f3eb8cec6340206a9119e84c5
master AND3x1_ASAP7_75t_SL 10 9770260bf9074588d62baa51309405f805073e3cfcbb58ed569cb3821af9ff4e
master AND3x2_ASAP7_75t_L 1 ef2966881ed62112718472e3fc0417b1614cd2d5cabfac2ea20293d53a99e280
master AND4x1_ASAP7_75t_L 56 0787333855eca3ffadda1a31f8a140a858a4ea710d4421addd36f8d8d201ed7c
master AND4x1_ASAP7_75t_SL 169 bb95a45a7bc3c57b5c53e1285057299647e1adbf7b41b498528dc160c89fb958
master AND4x2_ASAP7_75t_SL 2 1454139046f6ab35ff157c9fb376855847d052331ade5e4d69ba59fd677d7615
master AND5x1_ASAP7_75t_L 23 d81020ac7b07bc1b8a67b6ab8f6c075c4756901fd3c51c3cece15e31a7e3f124
master AND5x1_ASAP7_75t_SL 7 107d3c7e94a13a9f4d28c0badf99532dbb098f3b234c2d42e1bf93e3bf680d13
master AO211x2_ASAP7_75t_L 28 6553612be624ac188c5d941846ae8c441cd18f8efe22df56d6f7c425e102e437
master AO211x2_ASAP7_75t_SL 8 ec2fe69dcec190902df2d3d3dc4d05920d3e218e0251fb09077afad14a11c6bb
master AO21x1_ASAP7_75t_L 4265 15afb8969b61dc2400c7423893b27c5d6b74f1ecfeb50064bd0a109545cb3872
master AO21x1_ASAP7_75t_SL 29 12ecb97722c16bf63da6df891f21b24ad0be615856e438d9e28285fbec3fd05f
master AO21x2_ASAP7_75t_SL 1 cd9fafcb3efff0263cd6b24a5f6f3a10b0734b617eeaaa7e4c8200910c876c81
master AO221x1_ASAP7_75t_L 130 3e310de3a29cdbbba20c88198a57d31aa954775ed7323413792c8763d6ae6694
master AO221x1_ASAP7_75t_SL 1033 a62ecb282db20bc420f3a6f1292bb6c2ad4d2849842317df7c2917bfdbfa4884
master AO221x2_ASAP7_75t_L 1 8d08fe9f4fc85a43b7602e594d63527e85277854879d00cf3d2d12c1752b3456
master AO222x2_ASAP7_75t_L 20 c2f4817601c0722b2ec4c38bf5e44a093df83bd2dc244f60e313087ddbe8122b
master AO222x2_ASAP7_75t_SL 4 8a05331c1b6592133598f7c0f8cab26a93b7ba5d7831b7f1f4c6d1bf80973a47
master AO22x1_ASAP7_75t_L 228 6166e6ccc79bd3395ee3e85ea1285a2d6eb27d2419db0a3b3b6dee98e10e3c63
master AO22x1_ASAP7_75t_SL 92 03f64ddfc5fdeab96fc2046ead67e5465a8f2460944aef9cc791bf82d375f931
master AO22x2_ASAP7_75t_L 1 c9aff9343b8b23c7f0e44fab6639c83df429974d9f4ca2ae24144039a0c7a45e
master AO31x2_ASAP7_75t_L 24 5c2ce085cff0a0e7a281d713139f1a66fda48a4a035bd3923149e6cec6730ae8
master AO31x2_ASAP7_75t_SL 3 95edc7bb13795e5fc2ba00d5e45226f2f031bf38c32a73baa1228643b5cdaa7d
master AO32x1_ASAP7_75t_L 502 cef16dd959f0394ca272384a788556de093af8285b42b73180c89938ab0bd349
master AO32x1_ASAP7_75t_SL 44 2459c873f5db722cd1164a97cb5ccd6de517075954460b2616b7c7c34e4e6750
master AO32x2_ASAP7_75t_SL 1 0de3fbcab162bc5ef9b49ce6a5328a13ed6ed19c250f329d46ef936ac42fd458
master AO33x2_ASAP7_75t_L 2 74d2561ad38140bcab8694a8cc4d39cb1ba60500d85c0248ce1f9e094094fed4
master AOI211x1_ASAP7_75t_L 80 cea972aacde23909a1402e2dc50f63a90c5535dc7fff7fc37da98414b7f2ea90
master AOI211x1_ASAP7_75t_SL 4 c3952b1dde1e95cb80423ef87670e7f6621ea255dfd7ae508def69817b177bb9
master AOI21x1_ASAP7_75t_L 809 3fde9781c13281d9e8a2e6b97616d6be67f6a53bacd69a34fd330cf799446570
master AOI21x1_ASAP7_75t_SL 3 6bf4eea63c127ec92c259933992df583fa5fd2b6325a3a2fc1bb49d72ad7e4dd
master AOI221x1_ASAP7_75t_L 38 e82406b408a7419ed540a4087df6b38b98876a542d16803bcae845cf6123be65
master AOI221x1_ASAP7_75t_SL 6 f66d8339dc533b09f686189f638f5fe0e4a37c81c3db55910a9916fa37683b07
master AOI22x1_ASAP7_75t_L 292 fe5e43ad462e10c5580b0bc3d0a99f523468239790d6510e6332928c881661c4
master AOI22x1_ASAP7_75t_SL 2 e4efc895fd2e54f0a633b628ca8a636e4bd9197f339c8cea74e412db23e4d8fd
master BUFx10_ASAP7_75t_L 3 86a054eb3e3daed9125e08ecca6253c702ff70c1fbea6e6fe9c26f2821326b7c
master BUFx12_ASAP7_75t_L 10 a921549a03da9c6fb4fe2455f809a281b3a6fe03c0e49e1243d9bdb210a233ea
master BUFx12f_ASAP7_75t_L 525 480dc74a114b5a20d29fd78e9ebb0770f9438362edf082630a82f0b0e1394088
master BUFx16f_ASAP7_75t_L 135 a4eca66d336bad8280a32fba4a72bc53fa21268d3b55d7e71a70300c18c4b3b3
master BUFx16f_ASAP7_75t_SL 13 5d95ac25b50138826604614aa6d4b53efff36390389c5741c37cc7bb7fc028c9
master BUFx24_ASAP7_75t_L 18 59dcede73b328b8bd668eec06a15c16fe1f13560678e9e50e2b29a433e234cae
master BUFx2_ASAP7_75t_L 4245 6ed2962780c118159e6b13de5a173c0601e62d6a05c9278873b5b1ddcad28d34
master BUFx2_ASAP7_75t_SL 9 9e50b94c4e00e6060e5b54fbe45fb5a3d0c098e17cf6e4f3675ed8c4703f0414
master BUFx3_ASAP7_75t_L 443 ede417f3192e47c25737a59ac7586b804ffd3bb41c490b7e577a8628ed814e98
master BUFx3_ASAP7_75t_SL 3 21ed0bac56c642c8d832e662d2a5786ea28333d86337f5a2e585ab73325e0e79
master BUFx4_ASAP7_75t_L 2 40e80e5abb6e193445a1895f8c944471780c9188e9359d6ca3c4f4068072351f
master BUFx4f_ASAP7_75t_L 83 3535fcf6ad26aec1ff8de19f1a870197ca61665d06b4beb65f8be62cf78b258b
master BUFx5_ASAP7_75t_L 121 711ed047682b12582d37462de49f1d3c6cc28253acbe6b0fc6f88f31a55a1beb
master BUFx5_ASAP7_75t_SL 2 7497a30dea4c57926153aa2bd5ce385313ce83cc9700049343f29b2e1cb180e5
master BUFx6f_ASAP7_75t_L 71 9caf11b20d55b7d2b7f03cdd74385dc5be7f368f85593c46e4a0dc1de9b0b1e7
master BUFx6f_ASAP7_75t_SL 2 d15bf5f919461e5cf2b9645cd061357e30979d7669f06f3350ba2534462c5fe9
master DECAPx10_ASAP7_75t_L 29920 17f823335d4f50b9c841817ad65fc9c52e69f2a97226f8674217964fe5ba6218
master DECAPx10_ASAP7_75t_SL 1499 b8cbe6138a59e1434f8fb905bf5138f8a280bb3189df0e6e2f97ecdbc394cb61
master DECAPx1_ASAP7_75t_L 7058 1056f96c6b2ddf40fcbf1cd3ea51e34d7eb6effc6500f4bfa87b485ccfdb5d08
master DECAPx1_ASAP7_75t_SL 709 ac57a1f82f366761a72db7b726b2675fab9bba8fb508562b7dddf780a2e582c1
master DECAPx2_ASAP7_75t_L 8908 57c0c3065c50b0d591b483a77dcbebe33b307bec46ee8ef518f21aeca69970db
master DECAPx2_ASAP7_75t_SL 980 cba4df363d9589259fae039ebb96c25ec3f0d669e677a038600082dec0c2d400
master DECAPx4_ASAP7_75t_L 5725 b6d15059e07b450b7dead68494f78d69cd7ca39afcc4a17d8dc3a0593e957913
master DECAPx4_ASAP7_75t_SL 616 9bac281ee8f5e5cf28a546889885c6f995397820b244e9c3b26bb8e9a52f8571
master DECAPx6_ASAP7_75t_L 7121 15c3f347544e3f6006cffe8f71471acefa3b71f31e6b0d38e416e26744081493
master DECAPx6_ASAP7_75t_SL 760 f87302bc7d7922d02e69ca06f79c4d36f4a0fc5dd8ced98d3f219f82c11eae0f
master DFFASRHQNx1_ASAP7_75t_L 8 55379b278efde665bdd76589175caaf057251b3ecee7c9ca6584662818fcb2f3
master DFFHQNx1_ASAP7_75t_L 182 f42308f2dc3c70afe9b957953bb3fcc6da639e24dc44b4476f72181f1e4c3c3e
master DLLx1_ASAP7_75t_L 2 557775edfe31494de40890e44314000522c9656c9239cff4c4becdbdcf72d459
master FILLER_ASAP7_75t_L 15425 9f4a6d937af9f041515549f4b44d81645fd93915bd99f6ce1c059c87dde81e06
master FILLER_ASAP7_75t_SL 1703 b3b4e1b13a568f68b5ce80f7f92eb8d9b257fcd4b166c0af813704f5c9d12faa
master FILLERxp5_ASAP7_75t_L 19845 b6f6d403766fc393cf36317b8e64554c35f3991ba40112fc6b299b142ccdc64c
master FILLERxp5_ASAP7_75t_SL 2169 6e64ffaa8663e11e21f724a107eaf11bb9cff6b86589028305965b60cc45f3c9
master ICGx2_ASAP7_75t_L 16 498c84b538ac1d59c8176d1dd518a31b4118fd0004dca8f845ba97e36ba43754
master ICGx5_ASAP7_75t_L 16 6e7a9871ed42521a7240ab445a18c0a5bfd1de93369e7c465939c22b7eeee2d9
master INVx1_ASAP7_75t_L 5665 8878e4728e7ea7aa09beef9a4775dadce99d2921ca6adfc87e481b9c81bc0980
master INVx1_ASAP7_75t_SL 45 186b2889fb19ff42b4ce8b71fe1db1e80b9d54edacadf88e8be788496531383e
master INVx2_ASAP7_75t_L 57 13566c04b019e59ac701f9a561362c6030c34613521c51a74f077c1498c894dc
master INVx2_ASAP7_75t_SL 1 ff58e66d53d88612e6a85ac3c5432af92f55315f48400bbe8dd2f518032e97bb
master INVx3_ASAP7_75t_L 29 6c45f90963f0a45684ffd24a225152e982201da7fb7a47f29f188de9fd6bbe5f
master MAJx2_ASAP7_75t_L 2740 6468987e38206a05d0643f4703dfeca0341262224d0980b44809a5b5dbab743a
master MAJx2_ASAP7_75t_SL 38 abcbca1a64977410800e045e376bae6f5436924af8be7e56caacc45e0b4b60e2
master NAND2x1_ASAP7_75t_L 5568 7e87391b45144d3a2e587508dff551dc4093ec069c28146c8beb3eae9acc6f05
master NAND2x1_ASAP7_75t_SL 43 0bddf16da993e967359be367eed64e67d54c7f3bd5613365790a0b8ba56f56a4
master NAND2x2_ASAP7_75t_L 2 434afd9d6524f2e2de45007e6978ca920b9da25b37c4a696543846f37d38fcd6
master NAND2x2_ASAP7_75t_SL 1 6108e7ab8d20e8dffbe029053bb5d0acc2505aed1bf16fb1448f273d1415a7ac
master NAND3x1_ASAP7_75t_L 19 46a292e54376648bc92f8024a4a03a05e8e4b9ca90d0933acdab03d7a8cce6aa
master NAND3x1_ASAP7_75t_SL 1 6ae1fbafdf4a2267453c1819f4805ec66219e6f1904c451a41875ad584fdaa18
master NAND3x2_ASAP7_75t_SL 2 5ff428ee8a3dbac9a9db348ef0882c7626f2e5bfa9548419fa2e31e64565cd28
master NOR2x1_ASAP7_75t_L 1842 156cad233f1930bbecd83dfe7ca40e3b73682745e0cceefcb9011441ab4762f9
master NOR2x1_ASAP7_75t_SL 5 bd2965617e997fcb0e81d8325ee57ab61d2dfebc328d58fdce4dfa6fee1b910f
master NOR3x1_ASAP7_75t_L 28 9434e01faedf6091113c63fc4e3f6d20ca7820cb9b6994e3625ea5d93f4bdd00
master NOR3x1_ASAP7_75t_SL 1 20e7b4121663daeba57df333ba3475fcd2bbef7f881408cc11d9bded779997ac
master OA211x2_ASAP7_75t_L 1766 7bacedcc5cb84359a26ccf080877a475f842e78a08a775bb63e24957bbf05af9
master OA211x2_ASAP7_75t_SL 3930 f84aaeda1a4bb5d789689238346b3e418df4896b4f032e4e4c50fc21305f0ecc
master OA21x2_ASAP7_75t_L 1757 e130daf068a93737502adbdf45213067a7337ffcbc9ffd86f14dd3f19e1252fa
master OA21x2_ASAP7_75t_SL 10 b8e5438edba7465a769d36b6087fdb06e5f46a4758f7354120df8d14f8b0bd80
master OA221x2_ASAP7_75t_L 6 3ad2ade0f723971f110c6f80cee07f31b55d8bda91adbf1689932f1daca692c8
master OA221x2_ASAP7_75t_SL 2 169a48cb61f108ebb8aa3e3cb6652336e5ec69a8c8fd784d8d7c76635c4feb57
master OA222x2_ASAP7_75t_L 90 6594eb65b3dd476a4345d1dd79e213a9e1128bf238d9b9f99a7d83e30a5a1643
master OA222x2_ASAP7_75t_SL 5 2af0389c95b8c58a1917d3120ce8f354b30ac1015f01499283f5350feb8f2866
master OA22x2_ASAP7_75t_L 1452 1816e86122160d0846578d49061e3d68a964cafaabf2343ed3c3c2f20b7cc05a
master OA22x2_ASAP7_75t_SL 16 d41257af63844ba2a128f3de867e6ac9b1d8c78e46a38cf392dc8520f9e5edc9
master OA31x2_ASAP7_75t_L 41 fab4bd38ef655c88bda4325bcffdeaf2ad5f70a29cd2a44736220615b18ff1f1
master OA31x2_ASAP7_75t_SL 3 0856773c5da688711ce8913dc93cc3f3f9bb33cc4f4d2fbe64c08d9862c64211
master OA33x2_ASAP7_75t_L 11 dc234b27d434e57a529956ddce7e5f4d38f405e97b4d7648f848e2ca0d10138e
master OA33x2_ASAP7_75t_SL 3 4b5437b3367c4d9c98162d89b190e5422a105d004945a809bde13322da94cd54
master OAI21x1_ASAP7_75t_L 577 4bebc2891e5e4ad1943e08e6863ad1b200b10d5577d56821d5466cfb4cad13b7
master OAI21x1_ASAP7_75t_SL 1 dce476470ebf45348736076f9d515b724914914db1561fb7536d82cd5c86bfd8
master OAI22x1_ASAP7_75t_L 675 8db79c89723ad8877687ac3b88ecf5583fa63fcecd7d7132832be028b47a0dd3
master OAI22x1_ASAP7_75t_SL 5 2a4e086a4317f0e30f687673e28cb02a743d7c9e4fdb94fcea19965b11e7d699
master OR2x2_ASAP7_75t_L 337 3dcd23d071d4f448be1b64fad388fddffafecb8720800240d4f60551d806fa42
master OR2x2_ASAP7_75t_SL 455 c1603c75609d800da8b36a61c9ce00fb60de45d1ca23a56306483fa153b18e16
master OR2x4_ASAP7_75t_SL 1 c274d03c35fefb767270cd264ce05ab4808e414245cd5309765a46bf0a071adb
master OR3x1_ASAP7_75t_L 1340 044d7e54ea29a3b45cc59cab3c3fb387554bc70963d0859e3029c0f71247297b
master OR3x1_ASAP7_75t_SL 31 b286158998581569ba72458df82d88189c63555b51334ded595f7b0b477898ff
master OR3x2_ASAP7_75t_SL 2 4c4ba3fbfec09bf42790ca5050efd1777b939c5abd0f2208d8cfef3fc9502e04
master OR4x1_ASAP7_75t_L 69 0e38f7034f819599bd4e4c09566fbed057af12bd144d4017c9995597d98e7e92
master OR4x1_ASAP7_75t_SL 92 745fa8e1bcbcadd46b0146af2221556a5b13efabd7bc255e7fafe06de0527d7e
master OR4x2_ASAP7_75t_SL 1 8c42ac6712d5eba84d5ff2dfde38a308ce81d8a78e5a677af88edf2ba1ab58cc
master OR5x1_ASAP7_75t_L 6 0207698de93d05bdce9218661d1f0023a65e4acccde1962b82282226e1185af3
master OR5x1_ASAP7_75t_SL 20 4fe62c891bf453ff278f93d2a36428c92d1fcd8efb68226031da354d02b57aa6
master SDFHx1_ASAP7_75t_L 7898 eceeca0cbcbf608a0cbc392ac59944c1650076326c98e954be6a47e67592a3d6
master SDFHx1_ASAP7_75t_SL 50 22e3a4f82438e2017f97d4edaf19d7382e584f8d579037981096b5ff3580e87b
master SDFHx2_ASAP7_75t_L 31 00123f5ba532007967e0f7d513944cec4018f81a124324f7bdcfa17ec03e596d
master SDFHx2_ASAP7_75t_SL 11 b52940de3accdeaa08d8400f1ac1ebb1573079a7dfa596cb8bcc4e3d6228e129
master SDFHx3_ASAP7_75t_L 1 8efeecbdd00cfbb0ea9d221d46f5e3a59487fd3f5e3703b670efd1d69191eb69
master SDFHx4_ASAP7_75t_L 4 d5827b04df1d2843559088a2abc5c1ab38f246a39c9a426d87d6ec44d733cdc9
master TAPCELL_ASAP7_75t_L 5358 9f1a1ced9615617c523c35c5c266d2157db58fc506bb56b6b9975e89123e5720
master TIEHIx1_ASAP7_75t_L 12 eb3673ab40529abce0f9f501f1833e1c23a4e1b62b893a6f301b34067770bcdb
master TIELOx1_ASAP7_75t_L 91 060fb55714c20b523e420828e6b8df5ad5669bfb494c86cd369abdf7a2d3c396
master XNOR2x1_ASAP7_75t_SL 8 cbbec04b660104eeffd0c3c37191a666960f8d34f7da340f7b0fec272fca7d9b
master XNOR2x2_ASAP7_75t_L 7157 2a71090e5b228b4eac35fbfb28857c94e1289351635689fd9fecb984b3b929b3
master XNOR2x2_ASAP7_75t_SL 38 b09aca3842fbdcdda0a3a01051a2a1f1f548d135f80109db21325c251e836e19
master XOR2x1_ASAP7_75t_L 91 9b1e751385e8e6a87ba075dd2da9b3f4ea7d3fad943a66cc6df04dba8ea8d726
master XOR2x2_ASAP7_75t_L 1866 1c94ff6a60e99b9fdaaae9364fa80eb94528ee8727ee7d63924df1bea3abf7f2
master XOR2x2_ASAP7_75t_SL 5 9d6797ac597e9fcb8d3374935628055cd079f5396c78dcee911fc4fb3ccd92d4
master fakeram_256x64 16 bc8f1870c157ce95efd8654967761add0b55943fba64ad4a0c92b5d8a7501f9c
