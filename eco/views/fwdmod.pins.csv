name,edge,layer,x_um,y_um
sym_data[0],west,Metal3,0.360,142.800
sym_data[1],west,Metal3,0.360,152.880
sym_data[2],west,Metal3,0.360,162.960
sym_data[3],west,Metal3,0.360,173.040
sym_data[4],west,Metal3,0.360,182.700
sym_data[5],west,Metal3,0.360,192.780
sym_data[6],west,Metal3,0.360,202.860
sym_data[7],west,Metal3,0.360,212.940
sym_data[8],west,Metal3,0.360,223.020
sym_data[9],west,Metal3,0.360,233.100
sym_data[10],west,Metal3,0.360,242.760
sym_data[11],west,Metal3,0.360,252.840
sym_data[12],west,Metal3,0.360,262.920
sym_data[13],west,Metal3,0.360,273.000
sym_data[14],west,Metal3,0.360,283.080
sym_data[15],west,Metal3,0.360,292.740
sym_data[16],west,Metal3,0.360,302.820
sym_data[17],west,Metal3,0.360,312.900
sym_data[18],west,Metal3,0.360,322.980
sym_data[19],west,Metal3,0.360,333.060
sym_data[20],west,Metal3,0.360,342.720
sym_data[21],west,Metal3,0.360,352.800
sym_data[22],west,Metal3,0.360,362.880
sym_data[23],west,Metal3,0.360,372.960
sym_data[24],west,Metal3,0.360,383.040
sym_data[25],west,Metal3,0.360,392.700
sym_data[26],west,Metal3,0.360,402.780
sym_data[27],west,Metal3,0.360,412.860
sym_data[28],west,Metal3,0.360,422.940
sym_data[29],west,Metal3,0.360,433.020
sym_data[30],west,Metal3,0.360,443.100
sym_data[31],west,Metal3,0.360,452.760
sym_user[0],west,Metal3,0.360,462.840
sym_user[1],west,Metal3,0.360,472.920
sym_user[2],west,Metal3,0.360,483.000
sym_user[3],west,Metal3,0.360,493.080
sym_user[4],west,Metal3,0.360,502.740
sym_valid,west,Metal3,0.360,512.820
sym_ready,west,Metal3,0.360,522.900
clk_core,west,Metal3,0.360,1052.940
rst_core_n,west,Metal3,0.360,1062.600
out_i[0],west,Metal3,0.360,1337.280
out_i[1],west,Metal3,0.360,1347.360
out_i[2],west,Metal3,0.360,1357.440
out_i[3],west,Metal3,0.360,1367.520
out_i[4],west,Metal3,0.360,1377.180
out_i[5],west,Metal3,0.360,1387.260
out_i[6],west,Metal3,0.360,1397.340
out_i[7],west,Metal3,0.360,1407.420
out_i[8],west,Metal3,0.360,1417.500
out_i[9],west,Metal3,0.360,1427.160
out_i[10],west,Metal3,0.360,1437.240
out_i[11],west,Metal3,0.360,1447.320
out_i[12],west,Metal3,0.360,1457.400
out_i[13],west,Metal3,0.360,1467.480
out_i[14],west,Metal3,0.360,1477.140
out_i[15],west,Metal3,0.360,1487.220
out_q[0],west,Metal3,0.360,1497.300
out_q[1],west,Metal3,0.360,1507.380
out_q[2],west,Metal3,0.360,1517.460
out_q[3],west,Metal3,0.360,1527.120
out_q[4],west,Metal3,0.360,1537.200
out_q[5],west,Metal3,0.360,1547.280
out_q[6],west,Metal3,0.360,1557.360
out_q[7],west,Metal3,0.360,1567.440
out_q[8],west,Metal3,0.360,1577.520
out_q[9],west,Metal3,0.360,1587.180
out_q[10],west,Metal3,0.360,1597.260
out_q[11],west,Metal3,0.360,1607.340
out_q[12],west,Metal3,0.360,1617.420
out_q[13],west,Metal3,0.360,1627.500
out_q[14],west,Metal3,0.360,1637.160
out_q[15],west,Metal3,0.360,1647.240
out_valid,west,Metal3,0.360,1657.320
ring_in_data[0],north,Metal2,49.920,2105.100
ring_in_data[1],north,Metal2,60.000,2105.100
ring_in_data[2],north,Metal2,70.080,2105.100
ring_in_data[3],north,Metal2,80.160,2105.100
ring_in_data[4],north,Metal2,90.240,2105.100
ring_in_data[5],north,Metal2,99.840,2105.100
ring_in_data[6],north,Metal2,109.920,2105.100
ring_in_data[7],north,Metal2,120.000,2105.100
ring_in_first,north,Metal2,130.080,2105.100
ring_in_valid,north,Metal2,140.160,2105.100
clk_ring,north,Metal2,150.240,2105.100
rst_ring_n,north,Metal2,159.840,2105.100
ring_out_data[0],north,Metal2,169.920,2105.100
ring_out_data[1],north,Metal2,180.000,2105.100
ring_out_data[2],north,Metal2,190.080,2105.100
ring_out_data[3],north,Metal2,200.160,2105.100
ring_out_data[4],north,Metal2,210.240,2105.100
ring_out_data[5],north,Metal2,219.840,2105.100
ring_out_data[6],north,Metal2,229.920,2105.100
ring_out_data[7],north,Metal2,240.000,2105.100
ring_out_first,north,Metal2,250.080,2105.100
ring_out_valid,north,Metal2,260.160,2105.100
epoch_strobe,north,Metal2,270.240,2105.100
scan_in[0],south,Metal2,49.920,0.360
scan_out[0],south,Metal2,60.000,0.360
scan_in[1],south,Metal2,70.080,0.360
scan_out[1],south,Metal2,80.160,0.360
scan_in[2],south,Metal2,90.240,0.360
scan_out[2],south,Metal2,99.840,0.360
scan_in[3],south,Metal2,109.920,0.360
scan_out[3],south,Metal2,120.000,0.360
scan_in[4],south,Metal2,130.080,0.360
scan_out[4],south,Metal2,140.160,0.360
scan_in[5],south,Metal2,150.240,0.360
scan_out[5],south,Metal2,159.840,0.360
scan_in[6],south,Metal2,169.920,0.360
scan_out[6],south,Metal2,180.000,0.360
scan_in[7],south,Metal2,190.080,0.360
scan_out[7],south,Metal2,200.160,0.360
scan_en,south,Metal2,210.240,0.360
test_mode,south,Metal2,219.840,0.360
