# Toggle rates of the ring buffer clock gate enables' driver inputs in release 1.4's workload run
# Written by scripts/join_activity.py from the sign-off power check's activity of level hit_concentrator_spare
# link	pin	net	toggles_per_s
0	_063923_/A	net13667	25093.7
0	_063923_/B	_001892_	2.25843e+06
0	_063923_/C	_001894_	7.75394e+06
0	_063923_/D_N	_001893_	0
1	_070566_/A	_011547_	6.42398e+06
1	_070566_/B	_018799_	2.55955e+06
1	_070566_/C	_012992_	2.25843e+06
1	_070566_/D	_003761_	0
2	_064582_/A	_005631_	0
2	_064582_/B	net16205	6.42398e+06
2	_064582_/C	_018799_	2.55955e+06
2	_064582_/D	_005630_	2.25843e+06
3	_072803_/A	_008003_	3.94974e+07
3	_072803_/B	_018799_	2.55955e+06
3	_072803_/C	_006653_	3.07648e+07
4	_071342_/A	net2516	3.94974e+07
4	_071342_/B	_025762_	3.16682e+07
5	remap18788/A	net16498	3.16682e+07
5	remap18788/B	net18090	3.94974e+07
6	_078139_/A	g_link[6].u_readout.read_select_n	1.10412e+06
6	_078139_/B	g_link[6].u_ring_buffer.write_select_n	3.32742e+07
6	_078139_/C	_027113_	4.12038e+07
7	_071555_/A	g_link[7].u_readout.read_select_n	1.10412e+06
7	_071555_/B	net4508	3.32742e+07
7	_071555_/C	_014709_	2.25843e+06
7	_071555_/D	_025991_	4.04008e+07
