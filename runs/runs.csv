run,commit,stage,place_wns_ps,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,record
bank-01,00fef7f+,place,73.9,73.9,0.0,-13.1,,,2004.5,10431,ncs_bank/bank-01.rst
bank-02,00fef7f+,place,34.4,34.4,0.0,-11.7,,,2687.5,13271,ncs_bank/bank-01.rst
bank-03,00fef7f+,cts (stopped),34.4,,,-31.9,,,,,ncs_bank/bank-03.rst
bank-04,00fef7f+,cts,28.9,-18.0,-114.0,6.2,,,2954.3,14801,ncs_bank/bank-03.rst
bank-05,00fef7f+,cts,28.0,-5.7,-47.0,9.0,,,3027.7,15842,ncs_bank/bank-05.rst
bank-06,00fef7f+,cts,28.0,-5.7,-47.0,9.0,,,3027.7,15842,ncs_bank/bank-05.rst
bank-07,00fef7f+,cts,40.2,-5.4,-16.6,-2.8,,,3021.5,15768,ncs_bank/bank-07.rst
bank-08,00fef7f+,cts,40.2,-4.9,-13.8,7.9,,,3007.9,15575,ncs_bank/bank-08.rst
bank-09,00fef7f+,cts,63.7,1.7,0.0,2.3,,,3363.4,18713,ncs_bank/bank-08.rst
bank-10,00fef7f+,cts,27.9,6.4,0.0,8.7,,,3168.0,16998,ncs_bank/bank-08.rst
bank-11,00fef7f+,cts,60.2,-4.4,-13.0,8.1,,,3006.5,15573,ncs_bank/bank-08.rst
bank-12,6ff9199+,cts,60.2,1.9,0.0,8.1,,,3006.6,15573,ncs_bank/bank-08.rst
top-01,00fef7f+,place,-139.1,-139.1,-7355.1,,,,,,ncs_top/top-01.rst
top-02,00fef7f+,place (failed),,,,,,,,,ncs_top/top-01.rst
top-03,00fef7f+,place,-67.3,-67.3,-5763.5,3.6,,,4232.5,,ncs_top/top-01.rst
top-04,00fef7f+,place (failed),,,,,,,,,ncs_top/top-04.rst
top-05,00fef7f+,place (stopped),,,,,,,,,ncs_top/top-04.rst
top-06,00fef7f+,place (failed),,,,,,,,,ncs_top/top-04.rst
top-07,3b70314+,place,-24.7,-24.7,-154.3,3.5,,,4314.4,36061,ncs_top/top-04.rst
top-08,062f16b+,place,23.9,23.9,0.0,3.5,,,4302.7,35980,ncs_top/top-08.rst
top-09,062f16b+,place,86.1,86.1,0.0,3.7,,,4254.3,35598,ncs_top/top-09.rst
top-10,3dd1a7c+,cts (stopped),86.1,,,,,,,,ncs_top/top-10.rst
top-11,3dd1a7c+,cts,-17.9,-110.5,-10207.7,-141.1,,,4507.7,36712,ncs_top/top-10.rst
bank-13,3dd1a7c+,grt (stopped),60.2,-7.6,-31.0,10.0,0,,2925.0,14448,ncs_bank/bank-13.rst
bank-14,3dd1a7c+,final,60.2,18.6,0.0,8.5,0,0,2915.8,14337,ncs_bank/bank-14.rst
top-12,3dd1a7c+,cts,-35.9,-417.9,-248304.3,-210.7,,,4545.0,37199,ncs_top/top-12.rst
top-13,3dd1a7c+,cts,-35.9,-149.0,-13591.9,-131.0,,,4518.5,36836,ncs_top/top-12.rst
top-14,af00eb3+,cts,-35.9,-149.0,-13591.9,-131.0,295254,,4518.5,36836,ncs_top/top-14.rst
top-15,6d67cf5+,cts,-35.9,-151.9,-15468.8,-131.0,295254,,4518.5,36836,ncs_top/top-14.rst
bank-15,6d67cf5+,final,,3.7,0.0,9.2,0,0,2926.6,14446,ncs_bank/bank-15.rst
bank-16,cd87eac,final,58.9,11.3,0.0,8.5,0,0,2918.6,14351,ncs_bank/bank-15.rst
bank-17,f44bd82,final,2.9,-6.5,-7.9,9.6,0,0,2938.6,14613,ncs_bank/bank-17.rst
bank-18,025773a,final,36.0,6.4,0.0,9.8,0,0,2935.3,14530,ncs_bank/bank-17.rst
top-16,c3fbd7a+,place,-4.3,-4.3,-8.5,3.4,,,4331.1,35901,ncs_top/top-16.rst
top-17,c3fbd7a+,cts,-4.3,-17.2,-76.8,9.9,,,4883.5,41267,ncs_top/top-16.rst
top-18,c3fbd7a+,cts,-4.3,0.8,0.0,10.0,,,4848.7,40786,ncs_top/top-16.rst
top-19,999710a,grt,-4.3,-2201.3,-2182107.5,-302.3,44185,,4848.7,40786,ncs_top/top-19.rst
top-20,999710a,route,-4.3,,,,44185,61156,4848.7,40786,ncs_top/top-19.rst
top-21,999710a+,grt,-4.3,-1710.3,-1054685.8,-153.7,3280,,4848.7,40786,ncs_top/top-19.rst
top-22,9dcae00+,route (stopped in iteration 4),-4.3,-1887.6,-1414568.0,-57.4,2534,10535,4848.7,40786,ncs_top/top-22.rst
top-23,9dcae00+,grt,-4.3,-1965.1,-1174836.9,-203.8,4219,,4848.7,40786,ncs_top/top-22.rst
top-24,9dcae00+,grt,-4.3,-1732.2,-1320962.6,-356.2,124817,,4848.7,40786,ncs_top/top-22.rst
top-25,9dcae00+,grt,5.9,-1224.9,-498155.7,-248.0,1076,,4784.5,40719,ncs_top/top-22.rst
top-26,418c84d,final,5.9,-1086.7,-701398.5,-270.3,1076,1495,4784.5,40719,ncs_top/top-26.rst
top-27,418c84d+,grt (repair on the routes),5.9,-396.9,-208613.2,-113.1,,,,,ncs_top/top-26.rst
top-28,418c84d+,grt (repair on the routes; hold repair stopped),5.9,-321.7,,-112.5,,,,,ncs_top/top-26.rst
top-29,aff0892,route (stopped in iteration 1),5.9,-794.0,-294595.1,5.3,1097,92749,5380.0,44807,ncs_top/top-29.rst
top-30,b37e590+,route (stopped in iteration 0 twice),25.8,-652.6,-207640.5,-45.3,1029,,6026.1,,ncs_top/top-30.rst
top-31,1a49cfd,final (gds),25.8,-557.8,-266690.4,-12.7,691,323,6127.7,49346,ncs_top/top-31.rst
top-32,9072f9b,final (gds): ECO on top-31's routes; stage 5_4 tried and stopped in route iteration 0,25.8,-371.6,-108090.7,-12.7,691,323,6127.7,49346,ncs_top/top-32.rst
top-33,138229a,final (gds),25.8,-367.4,-122199.1,-44.6,465,335,6049.1,48177,ncs_top/top-33.rst
top-34,865d4e8+,grt again (stopped after stage 5_3),25.8,-478.7,-167982.5,-52.7,464,,,,ncs_top/top-34.rst
top-35,374352f+,grt (stopped after stage 5_1; bank-16's views),83.8,-699.4,-400607.7,-328.1,514,,4903.7,40972,ncs_top/top-35.rst
top-36,5167f73 to 154046c,final (gds),86.8,-304.6,-63575.4,-15.5,119,1612,6031.1,48457,ncs_top/top-36.rst
top-37,b503790 to 823af9f,final (gds),86.5,-93.4,-2785.4,2.7,0,11,5334.6,43431,ncs_top/top-37.rst
top-38,9807b4a to 58a44a3,grt again (stopped after stage 5_3),83.1,-129.2,-1306.3,10.0,10,,5372.1,,ncs_top/top-38.rst
top-39,92f4aa5,cts (stopped in stage 5_1; same counter regions as top-38),98.9,64.3,0.0,9.9,,,5300.3,,ncs_top/top-38.rst
top-40,4c29f51,grt again (stopped after stage 5_3),89.2,-80.0,-659.6,9.4,34,,5484.0,,ncs_top/top-40.rst
top-41,69b17ff to dfd1ba1,grt again (stage 5_3 rerun in its own folder; not routed),72.6,-26.8,-168.3,10.0,14,,5767.1,35051,ncs_top/top-41.rst
top-42,207d6fc with dfd1ba1,route (stopped in the detailed router's second pass),98.3,-56.9,-168.0,5.7,0,,5804.8,35809,ncs_top/top-42.rst
top-43,4f46cfd to dfd1ba1,final (gds; partial sign-off),89.6,-75.1,-1367.0,1.5,0,4880,5860.6,36108,ncs_top/top-43.rst
top-44,876819d,route (stopped after its second pass; 16292 markers),92.3,-54.1,-279.4,6.8,0,16292,5759.4,,ncs_top/top-44.rst
top-45,891920f,final (gds; partial sign-off),92.3,-65.7,-1317.0,2.9,0,39,,,ncs_top/top-45.rst
bank-19,0772331+,route (failed four times: GRT-0232 after the repair on the global routes; per-bit budgets kept for sign-off only),,,,,,,,,ncs_bank/bank-19.rst
top-46,bcf2f4f to 3a40a95,final (gds; whole sign-off; final from the threshold ECO since stage 5_6 stopped on DRT-1231),90.9,-86.1,-705.8,1.0,0,21,5444.0,34097,ncs_top/top-46.rst
top-47,aa9214c to 5e68329,final (gds; partial sign-off: slack clocks electrical; stage 5_6 routed but not signed off),92.3,-80.5,-428.0,-5.5,5,15,,,ncs_top/top-47.rst
top-48a,2c94bdf+,grt (third global route; select copies for the station enables and 20 ps more input hold margin; not routed),92.3,-84.4,-1151.9,9.9,4,,,,ncs_top/top-48.rst
top-48b,2c94bdf+,grt (third global route; select copies for the station enables only; not routed),92.3,-146.9,-11972.2,-2.6,3,,,,ncs_top/top-48.rst
top-49,2c94bdf+,grt (third global route; station enable gates moved with their buffers; not routed),92.3,-71.3,-513.5,7.8,2,,,,ncs_top/top-49.rst
bank-20,2c94bdf,final (release 1.0: make signoff from a clean clone; SIGNOFF PASS),36.0,6.4,0.0,9.8,0,0,2935.3,14530,release-1.0.rst
top-50,2c94bdf,final (release 1.0: make signoff from a clean clone; whole sign-off FAIL; top-47's layout again),92.3,-80.5,-428.0,-5.5,5,15,5465.6,34118,release-1.0.rst
top-51,f0e8428+,grt (third global route; constraints read after the parasitics in the sessions on the global routes; not routed),92.3,-71.0,-301.4,7.9,3,,,,ncs_top/top-51.rst
top-52,db0a14b+,final (gds; partial sign-off: slack clocks electrical),92.3,-38.2,-330.2,1.6,6383,19,5507.9,34442,ncs_top/top-52.rst
bank-21,4525a9c,final (make signoff from a clean clone on a new machine; SIGNOFF PASS; bank-18's figures again),36.0,6.4,0.0,9.8,0,0,2935.3,14530,ncs_top/top-53.rst
top-53,4525a9c,final (make signoff from a clean clone on a new machine; whole sign-off FAIL; top-52's layout again),92.3,-38.2,-330.2,1.6,6383,19,5507.9,34442,ncs_top/top-53.rst
top-54,4525a9c+,grt (third global route; slew repaired at placement for the average signal wire; not routed),85.1,-44.3,-333.8,9.3,6076,,,,ncs_top/top-54.rst
top-55,4525a9c+,cts (far return stations moved east; stopped in the clock stage's setup repair with ODB-0372),98.4,,,,,,,,ncs_top/top-55.rst
top-56,4525a9c+,grt (third global route; far stations moved; slew repair at placement; credit lanes' last nets free; not routed),97.7,-48.5,-1522.7,-0.3,0,,,,ncs_top/top-56.rst
top-57,4525a9c+,final (gds; whole sign-off FAIL; top-56's flow with a fanout limit of 24 in the flow's repairs; not taken),85.8,-79.6,-1647.7,-0.3,0,23,5593.3,35573,ncs_top/top-57.rst
top-58,7b5ac7c+,grt (third global route; useful skew of 50 ps at three return stations; ECO and final constraints after the parasitics; not routed),92.3,-94.7,-3373.3,9.1,0,,5542.7,34912,ncs_top/top-58.rst
top-60,7b5ac7c+,grt (third global route; useful skew of 80 ps at all eight return stations; not routed),92.3,-80.4,-1352.1,9.0,5782,,5481.8,34191,ncs_top/top-60.rst
top-59,7b5ac7c+,final (useful skew of 80 ps at three return stations; flow view only; sign-off not run),92.3,-31.3,-31.3,3.6,0,19,5484.2,34193,ncs_top/top-59.rst
bank-22,1352a24,final (make bank-gds on a new machine; SIGNOFF PASS; bank-18's figures again),36.0,6.4,0.0,9.8,0,0,2935.3,14530,ncs_top/top-61.rst
top-61,1352a24+,final (router bounded at iteration 24 and clean at 16; whole sign-off FAIL on stale routing and lvs rows only; setup and slew open),92.3,-31.3,-31.3,2.7,0,0,5484.2,34193,ncs_top/top-61.rst
top-62,0d7f0ee,route (clean clone on 8 cores and 24 GB: stopped for memory in iteration 8 at 8 and at 4 route threads; not finished),92.3,8.0,0.0,,0,19,,,ncs_top/top-62.rst
