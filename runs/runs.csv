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
