netlist,test,start,seconds,timeout_s,share_pct
final,test=acquisition,ones,565.4,2400,23.6
final,test=acquisition,seed1,573.7,2400,23.9
final,test=acquisition,seed2,564.3,2400,23.5
final,test=acquisition,seed3,576.8,2400,24.0
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,66.0,2400,2.8
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,66.4,2400,2.8
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,59.4,2400,2.5
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,62.5,2400,2.6
final,test=fft8k,ones,117.5,2400,4.9
final,test=fft8k,seed1,123.6,2400,5.1
final,test=fft8k,seed2,129.6,2400,5.4
final,test=fft8k,seed3,113.3,2400,4.7
final,test=idle,ones,26.4,2400,1.1
final,test=idle,seed1,25.1,2400,1.0
final,test=idle,seed2,23.4,2400,1.0
final,test=idle,seed3,25.4,2400,1.1
final,test=lockloss,ones,1323.2,2400,55.1
final,test=lockloss,seed1,1313.0,2400,54.7
final,test=lockloss,seed2,1310.0,2400,54.6
final,test=lockloss,seed3,1268.5,2400,52.9
final,test=modes,ones,729.8,2400,30.4
final,test=modes,seed1,691.5,2400,28.8
final,test=modes,seed2,723.5,2400,30.1
final,test=modes,seed3,731.9,2400,30.5
final,test=passthrough,ones,7.8,2400,0.3
final,test=passthrough,seed1,7.7,2400,0.3
final,test=passthrough,seed2,7.7,2400,0.3
final,test=passthrough,seed3,7.5,2400,0.3
final,test=resets,ones,90.1,2400,3.8
final,test=resets,seed1,88.0,2400,3.7
final,test=resets,seed2,87.1,2400,3.6
final,test=resets,seed3,87.6,2400,3.6
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,91.8,2400,3.8
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,86.3,2400,3.6
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,74.5,2400,3.1
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,87.8,2400,3.7
final,test=spi,ones,65.2,2400,2.7
final,test=spi,seed1,68.4,2400,2.9
final,test=spi,seed2,59.6,2400,2.5
final,test=spi,seed3,58.3,2400,2.4
final,test=tps,ones,369.8,2400,15.4
final,test=tps,seed1,414.8,2400,17.3
final,test=tps,seed2,414.5,2400,17.3
final,test=tps,seed3,429.8,2400,17.9
final,test=tracking,ones,40.4,2400,1.7
final,test=tracking,seed1,42.0,2400,1.7
final,test=tracking,seed2,40.3,2400,1.7
final,test=tracking,seed3,43.1,2400,1.8
synth,test=acquisition,ones,125.8,2400,5.2
synth,test=acquisition,seed1,124.6,2400,5.2
synth,test=acquisition,seed2,118.0,2400,4.9
synth,test=acquisition,seed3,122.2,2400,5.1
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,12.5,2400,0.5
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,13.0,2400,0.5
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,14.1,2400,0.6
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,14.0,2400,0.6
synth,test=fft8k,ones,23.0,2400,1.0
synth,test=fft8k,seed1,24.0,2400,1.0
synth,test=fft8k,seed2,25.5,2400,1.1
synth,test=fft8k,seed3,23.3,2400,1.0
synth,test=idle,ones,4.9,2400,0.2
synth,test=idle,seed1,5.4,2400,0.2
synth,test=idle,seed2,4.5,2400,0.2
synth,test=idle,seed3,5.0,2400,0.2
synth,test=lockloss,ones,237.2,2400,9.9
synth,test=lockloss,seed1,211.0,2400,8.8
synth,test=lockloss,seed2,255.7,2400,10.7
synth,test=lockloss,seed3,258.8,2400,10.8
synth,test=modes,ones,128.6,2400,5.4
synth,test=modes,seed1,127.8,2400,5.3
synth,test=modes,seed2,134.9,2400,5.6
synth,test=modes,seed3,118.6,2400,4.9
synth,test=passthrough,ones,1.3,2400,0.1
synth,test=passthrough,seed1,1.6,2400,0.1
synth,test=passthrough,seed2,1.6,2400,0.1
synth,test=passthrough,seed3,1.6,2400,0.1
synth,test=resets,ones,17.0,2400,0.7
synth,test=resets,seed1,17.5,2400,0.7
synth,test=resets,seed2,20.0,2400,0.8
synth,test=resets,seed3,17.7,2400,0.7
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,16.0,2400,0.7
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,17.6,2400,0.7
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,16.6,2400,0.7
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,19.6,2400,0.8
synth,test=spi,ones,12.3,2400,0.5
synth,test=spi,seed1,11.1,2400,0.5
synth,test=spi,seed2,12.0,2400,0.5
synth,test=spi,seed3,11.4,2400,0.5
synth,test=tps,ones,83.0,2400,3.5
synth,test=tps,seed1,76.6,2400,3.2
synth,test=tps,seed2,82.1,2400,3.4
synth,test=tps,seed3,79.2,2400,3.3
synth,test=tracking,ones,9.1,2400,0.4
synth,test=tracking,seed1,8.5,2400,0.4
synth,test=tracking,seed2,9.0,2400,0.4
synth,test=tracking,seed3,9.2,2400,0.4
