# Checksum generator RTL as the mutant draw reads it, with its copy cut into an input
read_verilog -sv cells/ICGx1_ASAP7_75t_R.sv
read_slang --top bank_checksum -j 1 --single-unit --compat vcs --ignore-timing --ignore-assertions rtl/common/clock_gate.sv rtl/slice/bank_checksum.sv
hierarchy -top bank_checksum
proc
setattr -mod -set keep_hierarchy 1 ICGx1_ASAP7_75t_R
flatten bank_checksum
memory_map
opt_clean
expose -input w:copy

# Key sums and the write-out register's key sums as buses named observe_*
cd bank_checksum
add -wire observe_front 768
connect -set observe_front[23:0] key_sum_front[0]
connect -set observe_front[47:24] key_sum_front[1]
connect -set observe_front[71:48] key_sum_front[2]
connect -set observe_front[95:72] key_sum_front[3]
connect -set observe_front[119:96] key_sum_front[4]
connect -set observe_front[143:120] key_sum_front[5]
connect -set observe_front[167:144] key_sum_front[6]
connect -set observe_front[191:168] key_sum_front[7]
connect -set observe_front[215:192] key_sum_front[8]
connect -set observe_front[239:216] key_sum_front[9]
connect -set observe_front[263:240] key_sum_front[10]
connect -set observe_front[287:264] key_sum_front[11]
connect -set observe_front[311:288] key_sum_front[12]
connect -set observe_front[335:312] key_sum_front[13]
connect -set observe_front[359:336] key_sum_front[14]
connect -set observe_front[383:360] key_sum_front[15]
connect -set observe_front[407:384] key_sum_front[16]
connect -set observe_front[431:408] key_sum_front[17]
connect -set observe_front[455:432] key_sum_front[18]
connect -set observe_front[479:456] key_sum_front[19]
connect -set observe_front[503:480] key_sum_front[20]
connect -set observe_front[527:504] key_sum_front[21]
connect -set observe_front[551:528] key_sum_front[22]
connect -set observe_front[575:552] key_sum_front[23]
connect -set observe_front[599:576] key_sum_front[24]
connect -set observe_front[623:600] key_sum_front[25]
connect -set observe_front[647:624] key_sum_front[26]
connect -set observe_front[671:648] key_sum_front[27]
connect -set observe_front[695:672] key_sum_front[28]
connect -set observe_front[719:696] key_sum_front[29]
connect -set observe_front[743:720] key_sum_front[30]
connect -set observe_front[767:744] key_sum_front[31]
add -wire observe_back 768
connect -set observe_back[23:0] key_sum_back[0]
connect -set observe_back[47:24] key_sum_back[1]
connect -set observe_back[71:48] key_sum_back[2]
connect -set observe_back[95:72] key_sum_back[3]
connect -set observe_back[119:96] key_sum_back[4]
connect -set observe_back[143:120] key_sum_back[5]
connect -set observe_back[167:144] key_sum_back[6]
connect -set observe_back[191:168] key_sum_back[7]
connect -set observe_back[215:192] key_sum_back[8]
connect -set observe_back[239:216] key_sum_back[9]
connect -set observe_back[263:240] key_sum_back[10]
connect -set observe_back[287:264] key_sum_back[11]
connect -set observe_back[311:288] key_sum_back[12]
connect -set observe_back[335:312] key_sum_back[13]
connect -set observe_back[359:336] key_sum_back[14]
connect -set observe_back[383:360] key_sum_back[15]
connect -set observe_back[407:384] key_sum_back[16]
connect -set observe_back[431:408] key_sum_back[17]
connect -set observe_back[455:432] key_sum_back[18]
connect -set observe_back[479:456] key_sum_back[19]
connect -set observe_back[503:480] key_sum_back[20]
connect -set observe_back[527:504] key_sum_back[21]
connect -set observe_back[551:528] key_sum_back[22]
connect -set observe_back[575:552] key_sum_back[23]
connect -set observe_back[599:576] key_sum_back[24]
connect -set observe_back[623:600] key_sum_back[25]
connect -set observe_back[647:624] key_sum_back[26]
connect -set observe_back[671:648] key_sum_back[27]
connect -set observe_back[695:672] key_sum_back[28]
connect -set observe_back[719:696] key_sum_back[29]
connect -set observe_back[743:720] key_sum_back[30]
connect -set observe_back[767:744] key_sum_back[31]
add -wire observe_out 1536
connect -set observe_out[23:0] key_out[0]
connect -set observe_out[47:24] key_out[1]
connect -set observe_out[71:48] key_out[2]
connect -set observe_out[95:72] key_out[3]
connect -set observe_out[119:96] key_out[4]
connect -set observe_out[143:120] key_out[5]
connect -set observe_out[167:144] key_out[6]
connect -set observe_out[191:168] key_out[7]
connect -set observe_out[215:192] key_out[8]
connect -set observe_out[239:216] key_out[9]
connect -set observe_out[263:240] key_out[10]
connect -set observe_out[287:264] key_out[11]
connect -set observe_out[311:288] key_out[12]
connect -set observe_out[335:312] key_out[13]
connect -set observe_out[359:336] key_out[14]
connect -set observe_out[383:360] key_out[15]
connect -set observe_out[407:384] key_out[16]
connect -set observe_out[431:408] key_out[17]
connect -set observe_out[455:432] key_out[18]
connect -set observe_out[479:456] key_out[19]
connect -set observe_out[503:480] key_out[20]
connect -set observe_out[527:504] key_out[21]
connect -set observe_out[551:528] key_out[22]
connect -set observe_out[575:552] key_out[23]
connect -set observe_out[599:576] key_out[24]
connect -set observe_out[623:600] key_out[25]
connect -set observe_out[647:624] key_out[26]
connect -set observe_out[671:648] key_out[27]
connect -set observe_out[695:672] key_out[28]
connect -set observe_out[719:696] key_out[29]
connect -set observe_out[743:720] key_out[30]
connect -set observe_out[767:744] key_out[31]
connect -set observe_out[791:768] key_out[32]
connect -set observe_out[815:792] key_out[33]
connect -set observe_out[839:816] key_out[34]
connect -set observe_out[863:840] key_out[35]
connect -set observe_out[887:864] key_out[36]
connect -set observe_out[911:888] key_out[37]
connect -set observe_out[935:912] key_out[38]
connect -set observe_out[959:936] key_out[39]
connect -set observe_out[983:960] key_out[40]
connect -set observe_out[1007:984] key_out[41]
connect -set observe_out[1031:1008] key_out[42]
connect -set observe_out[1055:1032] key_out[43]
connect -set observe_out[1079:1056] key_out[44]
connect -set observe_out[1103:1080] key_out[45]
connect -set observe_out[1127:1104] key_out[46]
connect -set observe_out[1151:1128] key_out[47]
connect -set observe_out[1175:1152] key_out[48]
connect -set observe_out[1199:1176] key_out[49]
connect -set observe_out[1223:1200] key_out[50]
connect -set observe_out[1247:1224] key_out[51]
connect -set observe_out[1271:1248] key_out[52]
connect -set observe_out[1295:1272] key_out[53]
connect -set observe_out[1319:1296] key_out[54]
connect -set observe_out[1343:1320] key_out[55]
connect -set observe_out[1367:1344] key_out[56]
connect -set observe_out[1391:1368] key_out[57]
connect -set observe_out[1415:1392] key_out[58]
connect -set observe_out[1439:1416] key_out[59]
connect -set observe_out[1463:1440] key_out[60]
connect -set observe_out[1487:1464] key_out[61]
connect -set observe_out[1511:1488] key_out[62]
connect -set observe_out[1535:1512] key_out[63]
cd ..
expose w:observe_*
