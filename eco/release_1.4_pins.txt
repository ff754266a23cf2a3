# Pins of release 1.4's hand-off LEF (views/axc.lef of its make signoff build), written by scripts/lef_pins.py. Do not edit.
# name direction use layer x1 y1 x2 y2 (DBU)
VDD INOUT POWER M8 2160 30360 509058 31960
VDD INOUT POWER M8 2160 51960 509058 53560
VDD INOUT POWER M8 2160 73560 509058 75160
VDD INOUT POWER M8 2160 8760 509058 10360
VDD INOUT POWER M9 116760 2151 118360 75609
VDD INOUT POWER M9 138360 2151 139960 75609
VDD INOUT POWER M9 159960 2151 161560 75609
VDD INOUT POWER M9 181560 2151 183160 75609
VDD INOUT POWER M9 203160 2151 204760 75609
VDD INOUT POWER M9 224760 2151 226360 75609
VDD INOUT POWER M9 246360 2151 247960 75609
VDD INOUT POWER M9 267960 2151 269560 75609
VDD INOUT POWER M9 289560 2151 291160 75609
VDD INOUT POWER M9 30360 2151 31960 75609
VDD INOUT POWER M9 311160 2151 312760 75609
VDD INOUT POWER M9 332760 2151 334360 75609
VDD INOUT POWER M9 354360 2151 355960 75609
VDD INOUT POWER M9 375960 2151 377560 75609
VDD INOUT POWER M9 397560 2151 399160 75609
VDD INOUT POWER M9 419160 2151 420760 75609
VDD INOUT POWER M9 440760 2151 442360 75609
VDD INOUT POWER M9 462360 2151 463960 75609
VDD INOUT POWER M9 483960 2151 485560 75609
VDD INOUT POWER M9 505560 2151 507160 75609
VDD INOUT POWER M9 51960 2151 53560 75609
VDD INOUT POWER M9 73560 2151 75160 75609
VDD INOUT POWER M9 8760 2151 10360 75609
VDD INOUT POWER M9 95160 2151 96760 75609
VSS INOUT GROUND M8 2160 28360 509058 29960
VSS INOUT GROUND M8 2160 49960 509058 51560
VSS INOUT GROUND M8 2160 6760 509058 8360
VSS INOUT GROUND M8 2160 71560 509058 73160
VSS INOUT GROUND M9 114760 2151 116360 75609
VSS INOUT GROUND M9 136360 2151 137960 75609
VSS INOUT GROUND M9 157960 2151 159560 75609
VSS INOUT GROUND M9 179560 2151 181160 75609
VSS INOUT GROUND M9 201160 2151 202760 75609
VSS INOUT GROUND M9 222760 2151 224360 75609
VSS INOUT GROUND M9 244360 2151 245960 75609
VSS INOUT GROUND M9 265960 2151 267560 75609
VSS INOUT GROUND M9 28360 2151 29960 75609
VSS INOUT GROUND M9 287560 2151 289160 75609
VSS INOUT GROUND M9 309160 2151 310760 75609
VSS INOUT GROUND M9 330760 2151 332360 75609
VSS INOUT GROUND M9 352360 2151 353960 75609
VSS INOUT GROUND M9 373960 2151 375560 75609
VSS INOUT GROUND M9 395560 2151 397160 75609
VSS INOUT GROUND M9 417160 2151 418760 75609
VSS INOUT GROUND M9 438760 2151 440360 75609
VSS INOUT GROUND M9 460360 2151 461960 75609
VSS INOUT GROUND M9 481960 2151 483560 75609
VSS INOUT GROUND M9 49960 2151 51560 75609
VSS INOUT GROUND M9 503560 2151 505160 75609
VSS INOUT GROUND M9 6760 2151 8360 75609
VSS INOUT GROUND M9 71560 2151 73160 75609
VSS INOUT GROUND M9 93160 2151 94760 75609
clk INPUT SIGNAL M4 0 35808 192 35832
dm_decision[0] OUTPUT SIGNAL M4 511026 12192 511218 12216
dm_decision[10] OUTPUT SIGNAL M4 511026 37488 511218 37512
dm_decision[11] OUTPUT SIGNAL M4 511026 38880 511218 38904
dm_decision[12] OUTPUT SIGNAL M4 511026 45888 511218 45912
dm_decision[13] OUTPUT SIGNAL M4 511026 47280 511218 47304
dm_decision[14] OUTPUT SIGNAL M4 511026 48672 511218 48696
dm_decision[15] OUTPUT SIGNAL M4 511026 50112 511218 50136
dm_decision[1] OUTPUT SIGNAL M4 511026 13632 511218 13656
dm_decision[2] OUTPUT SIGNAL M4 511026 15024 511218 15048
dm_decision[3] OUTPUT SIGNAL M4 511026 16416 511218 16440
dm_decision[4] OUTPUT SIGNAL M4 511026 23424 511218 23448
dm_decision[5] OUTPUT SIGNAL M4 511026 24816 511218 24840
dm_decision[6] OUTPUT SIGNAL M4 511026 26256 511218 26280
dm_decision[7] OUTPUT SIGNAL M4 511026 27648 511218 27672
dm_decision[8] OUTPUT SIGNAL M4 511026 34656 511218 34680
dm_decision[9] OUTPUT SIGNAL M4 511026 36048 511218 36072
dm_frame OUTPUT SIGNAL M4 511026 5184 511218 5208
dm_soft[0] OUTPUT SIGNAL M4 511026 5904 511218 5928
dm_soft[10] OUTPUT SIGNAL M4 511026 14304 511218 14328
dm_soft[11] OUTPUT SIGNAL M4 511026 15744 511218 15768
dm_soft[12] OUTPUT SIGNAL M4 511026 17136 511218 17160
dm_soft[13] OUTPUT SIGNAL M4 511026 17808 511218 17832
dm_soft[14] OUTPUT SIGNAL M4 511026 18528 511218 18552
dm_soft[15] OUTPUT SIGNAL M4 511026 19248 511218 19272
dm_soft[16] OUTPUT SIGNAL M4 511026 19920 511218 19944
dm_soft[17] OUTPUT SIGNAL M4 511026 20640 511218 20664
dm_soft[18] OUTPUT SIGNAL M4 511026 21312 511218 21336
dm_soft[19] OUTPUT SIGNAL M4 511026 22032 511218 22056
dm_soft[1] OUTPUT SIGNAL M4 511026 6624 511218 6648
dm_soft[20] OUTPUT SIGNAL M4 511026 22752 511218 22776
dm_soft[21] OUTPUT SIGNAL M4 511026 24144 511218 24168
dm_soft[22] OUTPUT SIGNAL M4 511026 25536 511218 25560
dm_soft[23] OUTPUT SIGNAL M4 511026 26928 511218 26952
dm_soft[24] OUTPUT SIGNAL M4 511026 28368 511218 28392
dm_soft[25] OUTPUT SIGNAL M4 511026 29040 511218 29064
dm_soft[26] OUTPUT SIGNAL M4 511026 29760 511218 29784
dm_soft[27] OUTPUT SIGNAL M4 511026 30432 511218 30456
dm_soft[28] OUTPUT SIGNAL M4 511026 31152 511218 31176
dm_soft[29] OUTPUT SIGNAL M4 511026 31872 511218 31896
dm_soft[2] OUTPUT SIGNAL M4 511026 7296 511218 7320
dm_soft[30] OUTPUT SIGNAL M4 511026 32544 511218 32568
dm_soft[31] OUTPUT SIGNAL M4 511026 33264 511218 33288
dm_soft[32] OUTPUT SIGNAL M4 511026 33936 511218 33960
dm_soft[33] OUTPUT SIGNAL M4 511026 35376 511218 35400
dm_soft[34] OUTPUT SIGNAL M4 511026 36768 511218 36792
dm_soft[35] OUTPUT SIGNAL M4 511026 38160 511218 38184
dm_soft[36] OUTPUT SIGNAL M4 511026 39552 511218 39576
dm_soft[37] OUTPUT SIGNAL M4 511026 40272 511218 40296
dm_soft[38] OUTPUT SIGNAL M4 511026 40992 511218 41016
dm_soft[39] OUTPUT SIGNAL M4 511026 41664 511218 41688
dm_soft[3] OUTPUT SIGNAL M4 511026 8016 511218 8040
dm_soft[40] OUTPUT SIGNAL M4 511026 42384 511218 42408
dm_soft[41] OUTPUT SIGNAL M4 511026 43056 511218 43080
dm_soft[42] OUTPUT SIGNAL M4 511026 43776 511218 43800
dm_soft[43] OUTPUT SIGNAL M4 511026 44496 511218 44520
dm_soft[44] OUTPUT SIGNAL M4 511026 45168 511218 45192
dm_soft[45] OUTPUT SIGNAL M4 511026 46560 511218 46584
dm_soft[46] OUTPUT SIGNAL M4 511026 48000 511218 48024
dm_soft[47] OUTPUT SIGNAL M4 511026 49392 511218 49416
dm_soft[4] OUTPUT SIGNAL M4 511026 8688 511218 8712
dm_soft[5] OUTPUT SIGNAL M4 511026 9408 511218 9432
dm_soft[6] OUTPUT SIGNAL M4 511026 10128 511218 10152
dm_soft[7] OUTPUT SIGNAL M4 511026 10800 511218 10824
dm_soft[8] OUTPUT SIGNAL M4 511026 11520 511218 11544
dm_soft[9] OUTPUT SIGNAL M4 511026 12912 511218 12936
dm_valid OUTPUT SIGNAL M4 511026 4512 511218 4536
fb_decision[0] OUTPUT SIGNAL M4 0 19056 192 19080
fb_decision[10] OUTPUT SIGNAL M4 0 46416 192 46440
fb_decision[11] OUTPUT SIGNAL M4 0 47664 192 47688
fb_decision[12] OUTPUT SIGNAL M4 0 55392 192 55416
fb_decision[13] OUTPUT SIGNAL M4 0 56640 192 56664
fb_decision[14] OUTPUT SIGNAL M4 0 57840 192 57864
fb_decision[15] OUTPUT SIGNAL M4 0 59088 192 59112
fb_decision[1] OUTPUT SIGNAL M4 0 20304 192 20328
fb_decision[2] OUTPUT SIGNAL M4 0 21504 192 21528
fb_decision[3] OUTPUT SIGNAL M4 0 22752 192 22776
fb_decision[4] OUTPUT SIGNAL M4 0 30480 192 30504
fb_decision[5] OUTPUT SIGNAL M4 0 31728 192 31752
fb_decision[6] OUTPUT SIGNAL M4 0 32928 192 32952
fb_decision[7] OUTPUT SIGNAL M4 0 34176 192 34200
fb_decision[8] OUTPUT SIGNAL M4 0 43968 192 43992
fb_decision[9] OUTPUT SIGNAL M4 0 45216 192 45240
fb_error[0] OUTPUT SIGNAL M4 0 12096 192 12120
fb_error[10] OUTPUT SIGNAL M4 0 21120 192 21144
fb_error[11] OUTPUT SIGNAL M4 0 22320 192 22344
fb_error[12] OUTPUT SIGNAL M4 0 23568 192 23592
fb_error[13] OUTPUT SIGNAL M4 0 24384 192 24408
fb_error[14] OUTPUT SIGNAL M4 0 25200 192 25224
fb_error[15] OUTPUT SIGNAL M4 0 26016 192 26040
fb_error[16] OUTPUT SIGNAL M4 0 26832 192 26856
fb_error[17] OUTPUT SIGNAL M4 0 27648 192 27672
fb_error[18] OUTPUT SIGNAL M4 0 28464 192 28488
fb_error[19] OUTPUT SIGNAL M4 0 29280 192 29304
fb_error[1] OUTPUT SIGNAL M4 0 12912 192 12936
fb_error[20] OUTPUT SIGNAL M4 0 30096 192 30120
fb_error[21] OUTPUT SIGNAL M4 0 31296 192 31320
fb_error[22] OUTPUT SIGNAL M4 0 32544 192 32568
fb_error[23] OUTPUT SIGNAL M4 0 33744 192 33768
fb_error[24] OUTPUT SIGNAL M4 0 37008 192 37032
fb_error[25] OUTPUT SIGNAL M4 0 37824 192 37848
fb_error[26] OUTPUT SIGNAL M4 0 38640 192 38664
fb_error[27] OUTPUT SIGNAL M4 0 39504 192 39528
fb_error[28] OUTPUT SIGNAL M4 0 40320 192 40344
fb_error[29] OUTPUT SIGNAL M4 0 41136 192 41160
fb_error[2] OUTPUT SIGNAL M4 0 13728 192 13752
fb_error[30] OUTPUT SIGNAL M4 0 41952 192 41976
fb_error[31] OUTPUT SIGNAL M4 0 42768 192 42792
fb_error[32] OUTPUT SIGNAL M4 0 43584 192 43608
fb_error[33] OUTPUT SIGNAL M4 0 44784 192 44808
fb_error[34] OUTPUT SIGNAL M4 0 46032 192 46056
fb_error[35] OUTPUT SIGNAL M4 0 47232 192 47256
fb_error[36] OUTPUT SIGNAL M4 0 48480 192 48504
fb_error[37] OUTPUT SIGNAL M4 0 49296 192 49320
fb_error[38] OUTPUT SIGNAL M4 0 50112 192 50136
fb_error[39] OUTPUT SIGNAL M4 0 50928 192 50952
fb_error[3] OUTPUT SIGNAL M4 0 14544 192 14568
fb_error[40] OUTPUT SIGNAL M4 0 51744 192 51768
fb_error[41] OUTPUT SIGNAL M4 0 52560 192 52584
fb_error[42] OUTPUT SIGNAL M4 0 53376 192 53400
fb_error[43] OUTPUT SIGNAL M4 0 54192 192 54216
fb_error[44] OUTPUT SIGNAL M4 0 55008 192 55032
fb_error[45] OUTPUT SIGNAL M4 0 56208 192 56232
fb_error[46] OUTPUT SIGNAL M4 0 57456 192 57480
fb_error[47] OUTPUT SIGNAL M4 0 58656 192 58680
fb_error[4] OUTPUT SIGNAL M4 0 15360 192 15384
fb_error[5] OUTPUT SIGNAL M4 0 16176 192 16200
fb_error[6] OUTPUT SIGNAL M4 0 16992 192 17016
fb_error[7] OUTPUT SIGNAL M4 0 17808 192 17832
fb_error[8] OUTPUT SIGNAL M4 0 18672 192 18696
fb_error[9] OUTPUT SIGNAL M4 0 19872 192 19896
fb_valid OUTPUT SIGNAL M4 0 36192 192 36216
ring_clk INPUT SIGNAL M4 0 59904 192 59928
ring_in_data[0] INPUT SIGNAL M4 0 60720 192 60744
ring_in_data[10] INPUT SIGNAL M4 0 64800 192 64824
ring_in_data[11] INPUT SIGNAL M4 0 65232 192 65256
ring_in_data[12] INPUT SIGNAL M4 0 65616 192 65640
ring_in_data[13] INPUT SIGNAL M4 0 66048 192 66072
ring_in_data[14] INPUT SIGNAL M4 0 66432 192 66456
ring_in_data[15] INPUT SIGNAL M4 0 66864 192 66888
ring_in_data[16] INPUT SIGNAL M4 0 67248 192 67272
ring_in_data[17] INPUT SIGNAL M4 0 67680 192 67704
ring_in_data[18] INPUT SIGNAL M4 0 68064 192 68088
ring_in_data[19] INPUT SIGNAL M4 0 68496 192 68520
ring_in_data[1] INPUT SIGNAL M4 0 61152 192 61176
ring_in_data[20] INPUT SIGNAL M4 0 68880 192 68904
ring_in_data[21] INPUT SIGNAL M4 0 69312 192 69336
ring_in_data[22] INPUT SIGNAL M4 0 69696 192 69720
ring_in_data[23] INPUT SIGNAL M4 0 70128 192 70152
ring_in_data[24] INPUT SIGNAL M4 0 70512 192 70536
ring_in_data[25] INPUT SIGNAL M4 0 70944 192 70968
ring_in_data[26] INPUT SIGNAL M4 0 71328 192 71352
ring_in_data[27] INPUT SIGNAL M4 0 71760 192 71784
ring_in_data[28] INPUT SIGNAL M4 0 72144 192 72168
ring_in_data[29] INPUT SIGNAL M4 0 72576 192 72600
ring_in_data[2] INPUT SIGNAL M4 0 61536 192 61560
ring_in_data[30] INPUT SIGNAL M4 0 72960 192 72984
ring_in_data[31] INPUT SIGNAL M4 0 73392 192 73416
ring_in_data[3] INPUT SIGNAL M4 0 61968 192 61992
ring_in_data[4] INPUT SIGNAL M4 0 62352 192 62376
ring_in_data[5] INPUT SIGNAL M4 0 62784 192 62808
ring_in_data[6] INPUT SIGNAL M4 0 63168 192 63192
ring_in_data[7] INPUT SIGNAL M4 0 63600 192 63624
ring_in_data[8] INPUT SIGNAL M4 0 63984 192 64008
ring_in_data[9] INPUT SIGNAL M4 0 64416 192 64440
ring_in_valid INPUT SIGNAL M4 0 60336 192 60360
ring_out_data[0] OUTPUT SIGNAL M4 511026 51504 511218 51528
ring_out_data[10] OUTPUT SIGNAL M4 511026 58512 511218 58536
ring_out_data[11] OUTPUT SIGNAL M4 511026 59232 511218 59256
ring_out_data[12] OUTPUT SIGNAL M4 511026 59904 511218 59928
ring_out_data[13] OUTPUT SIGNAL M4 511026 60624 511218 60648
ring_out_data[14] OUTPUT SIGNAL M4 511026 61296 511218 61320
ring_out_data[15] OUTPUT SIGNAL M4 511026 62016 511218 62040
ring_out_data[16] OUTPUT SIGNAL M4 511026 62736 511218 62760
ring_out_data[17] OUTPUT SIGNAL M4 511026 63408 511218 63432
ring_out_data[18] OUTPUT SIGNAL M4 511026 64128 511218 64152
ring_out_data[19] OUTPUT SIGNAL M4 511026 64800 511218 64824
ring_out_data[1] OUTPUT SIGNAL M4 511026 52176 511218 52200
ring_out_data[20] OUTPUT SIGNAL M4 511026 65520 511218 65544
ring_out_data[21] OUTPUT SIGNAL M4 511026 66240 511218 66264
ring_out_data[22] OUTPUT SIGNAL M4 511026 66912 511218 66936
ring_out_data[23] OUTPUT SIGNAL M4 511026 67632 511218 67656
ring_out_data[24] OUTPUT SIGNAL M4 511026 68304 511218 68328
ring_out_data[25] OUTPUT SIGNAL M4 511026 69024 511218 69048
ring_out_data[26] OUTPUT SIGNAL M4 511026 69744 511218 69768
ring_out_data[27] OUTPUT SIGNAL M4 511026 70416 511218 70440
ring_out_data[28] OUTPUT SIGNAL M4 511026 71136 511218 71160
ring_out_data[29] OUTPUT SIGNAL M4 511026 71856 511218 71880
ring_out_data[2] OUTPUT SIGNAL M4 511026 52896 511218 52920
ring_out_data[30] OUTPUT SIGNAL M4 511026 72528 511218 72552
ring_out_data[31] OUTPUT SIGNAL M4 511026 73248 511218 73272
ring_out_data[3] OUTPUT SIGNAL M4 511026 53616 511218 53640
ring_out_data[4] OUTPUT SIGNAL M4 511026 54288 511218 54312
ring_out_data[5] OUTPUT SIGNAL M4 511026 55008 511218 55032
ring_out_data[6] OUTPUT SIGNAL M4 511026 55680 511218 55704
ring_out_data[7] OUTPUT SIGNAL M4 511026 56400 511218 56424
ring_out_data[8] OUTPUT SIGNAL M4 511026 57120 511218 57144
ring_out_data[9] OUTPUT SIGNAL M4 511026 57792 511218 57816
ring_out_valid OUTPUT SIGNAL M4 511026 50784 511218 50808
ring_rst_n INPUT SIGNAL M4 0 59472 192 59496
rst_n INPUT SIGNAL M4 0 35376 192 35400
scan_en INPUT SIGNAL M4 0 10896 192 10920
scan_in[0] INPUT SIGNAL M4 0 4368 192 4392
scan_in[1] INPUT SIGNAL M4 0 5184 192 5208
scan_in[2] INPUT SIGNAL M4 0 6000 192 6024
scan_in[3] INPUT SIGNAL M4 0 6816 192 6840
scan_in[4] INPUT SIGNAL M4 0 7632 192 7656
scan_in[5] INPUT SIGNAL M4 0 8448 192 8472
scan_in[6] INPUT SIGNAL M4 0 9264 192 9288
scan_in[7] INPUT SIGNAL M4 0 10080 192 10104
scan_out[0] OUTPUT SIGNAL M4 0 4752 192 4776
scan_out[1] OUTPUT SIGNAL M4 0 5568 192 5592
scan_out[2] OUTPUT SIGNAL M4 0 6384 192 6408
scan_out[3] OUTPUT SIGNAL M4 0 7200 192 7224
scan_out[4] OUTPUT SIGNAL M4 0 8016 192 8040
scan_out[5] OUTPUT SIGNAL M4 0 8832 192 8856
scan_out[6] OUTPUT SIGNAL M4 0 9648 192 9672
scan_out[7] OUTPUT SIGNAL M4 0 10464 192 10488
smp_data[0] INPUT SIGNAL M4 0 11712 192 11736
smp_data[10] INPUT SIGNAL M4 0 20688 192 20712
smp_data[11] INPUT SIGNAL M4 0 21936 192 21960
smp_data[12] INPUT SIGNAL M4 0 23136 192 23160
smp_data[13] INPUT SIGNAL M4 0 23952 192 23976
smp_data[14] INPUT SIGNAL M4 0 24768 192 24792
smp_data[15] INPUT SIGNAL M4 0 25584 192 25608
smp_data[16] INPUT SIGNAL M4 0 26400 192 26424
smp_data[17] INPUT SIGNAL M4 0 27216 192 27240
smp_data[18] INPUT SIGNAL M4 0 28032 192 28056
smp_data[19] INPUT SIGNAL M4 0 28848 192 28872
smp_data[1] INPUT SIGNAL M4 0 12528 192 12552
smp_data[20] INPUT SIGNAL M4 0 29664 192 29688
smp_data[21] INPUT SIGNAL M4 0 30912 192 30936
smp_data[22] INPUT SIGNAL M4 0 32112 192 32136
smp_data[23] INPUT SIGNAL M4 0 33360 192 33384
smp_data[24] INPUT SIGNAL M4 0 36624 192 36648
smp_data[25] INPUT SIGNAL M4 0 37440 192 37464
smp_data[26] INPUT SIGNAL M4 0 38256 192 38280
smp_data[27] INPUT SIGNAL M4 0 39072 192 39096
smp_data[28] INPUT SIGNAL M4 0 39888 192 39912
smp_data[29] INPUT SIGNAL M4 0 40704 192 40728
smp_data[2] INPUT SIGNAL M4 0 13344 192 13368
smp_data[30] INPUT SIGNAL M4 0 41520 192 41544
smp_data[31] INPUT SIGNAL M4 0 42336 192 42360
smp_data[32] INPUT SIGNAL M4 0 43152 192 43176
smp_data[33] INPUT SIGNAL M4 0 44400 192 44424
smp_data[34] INPUT SIGNAL M4 0 45600 192 45624
smp_data[35] INPUT SIGNAL M4 0 46848 192 46872
smp_data[36] INPUT SIGNAL M4 0 48048 192 48072
smp_data[37] INPUT SIGNAL M4 0 48864 192 48888
smp_data[38] INPUT SIGNAL M4 0 49680 192 49704
smp_data[39] INPUT SIGNAL M4 0 50496 192 50520
smp_data[3] INPUT SIGNAL M4 0 14160 192 14184
smp_data[40] INPUT SIGNAL M4 0 51312 192 51336
smp_data[41] INPUT SIGNAL M4 0 52128 192 52152
smp_data[42] INPUT SIGNAL M4 0 52944 192 52968
smp_data[43] INPUT SIGNAL M4 0 53760 192 53784
smp_data[44] INPUT SIGNAL M4 0 54576 192 54600
smp_data[45] INPUT SIGNAL M4 0 55824 192 55848
smp_data[46] INPUT SIGNAL M4 0 57024 192 57048
smp_data[47] INPUT SIGNAL M4 0 58272 192 58296
smp_data[4] INPUT SIGNAL M4 0 14976 192 15000
smp_data[5] INPUT SIGNAL M4 0 15792 192 15816
smp_data[6] INPUT SIGNAL M4 0 16608 192 16632
smp_data[7] INPUT SIGNAL M4 0 17424 192 17448
smp_data[8] INPUT SIGNAL M4 0 18240 192 18264
smp_data[9] INPUT SIGNAL M4 0 19488 192 19512
smp_frame INPUT SIGNAL M4 0 34992 192 35016
smp_valid INPUT SIGNAL M4 0 34560 192 34584
test_mode INPUT SIGNAL M4 0 11280 192 11304
