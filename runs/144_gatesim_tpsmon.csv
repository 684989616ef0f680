netlist,test,start,seconds,timeout_s,share_pct
final,test=acquisition,ones,597.8,2400,24.9
final,test=acquisition,seed1,599.4,2400,25.0
final,test=acquisition,seed2,606.0,2400,25.2
final,test=acquisition,seed3,595.6,2400,24.8
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,65.7,2400,2.7
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,65.3,2400,2.7
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,66.5,2400,2.8
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,68.8,2400,2.9
final,test=fft8k,ones,121.4,2400,5.1
final,test=fft8k,seed1,121.6,2400,5.1
final,test=fft8k,seed2,118.2,2400,4.9
final,test=fft8k,seed3,124.5,2400,5.2
final,test=idle,ones,25.2,2400,1.0
final,test=idle,seed1,24.9,2400,1.0
final,test=idle,seed2,26.0,2400,1.1
final,test=idle,seed3,24.4,2400,1.0
final,test=lockloss,ones,1025.2,2400,42.7
final,test=lockloss,seed1,968.9,2400,40.4
final,test=lockloss,seed2,1061.5,2400,44.2
final,test=lockloss,seed3,959.1,2400,40.0
final,test=modes,ones,651.2,2400,27.1
final,test=modes,seed1,657.4,2400,27.4
final,test=modes,seed2,648.8,2400,27.0
final,test=modes,seed3,638.1,2400,26.6
final,test=passthrough,ones,7.6,2400,0.3
final,test=passthrough,seed1,8.4,2400,0.4
final,test=passthrough,seed2,8.6,2400,0.4
final,test=passthrough,seed3,9.1,2400,0.4
final,test=resets,ones,85.4,2400,3.6
final,test=resets,seed1,83.9,2400,3.5
final,test=resets,seed2,87.0,2400,3.6
final,test=resets,seed3,74.9,2400,3.1
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,74.3,2400,3.1
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,85.3,2400,3.6
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,76.7,2400,3.2
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,85.3,2400,3.6
final,test=spi,ones,65.4,2400,2.7
final,test=spi,seed1,50.6,2400,2.1
final,test=spi,seed2,58.2,2400,2.4
final,test=spi,seed3,61.2,2400,2.6
final,test=tps,ones,379.3,2400,15.8
final,test=tps,seed1,381.0,2400,15.9
final,test=tps,seed2,360.1,2400,15.0
final,test=tps,seed3,351.8,2400,14.7
final,test=tracking,ones,45.0,2400,1.9
final,test=tracking,seed1,41.9,2400,1.7
final,test=tracking,seed2,44.6,2400,1.9
final,test=tracking,seed3,44.4,2400,1.8
synth,test=acquisition,ones,115.1,2400,4.8
synth,test=acquisition,seed1,115.3,2400,4.8
synth,test=acquisition,seed2,111.5,2400,4.6
synth,test=acquisition,seed3,112.1,2400,4.7
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,12.7,2400,0.5
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,13.5,2400,0.6
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,12.3,2400,0.5
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,15.2,2400,0.6
synth,test=fft8k,ones,25.4,2400,1.1
synth,test=fft8k,seed1,23.2,2400,1.0
synth,test=fft8k,seed2,23.3,2400,1.0
synth,test=fft8k,seed3,21.9,2400,0.9
synth,test=idle,ones,4.4,2400,0.2
synth,test=idle,seed1,4.2,2400,0.2
synth,test=idle,seed2,4.4,2400,0.2
synth,test=idle,seed3,4.2,2400,0.2
synth,test=lockloss,ones,163.9,2400,6.8
synth,test=lockloss,seed1,242.5,2400,10.1
synth,test=lockloss,seed2,193.4,2400,8.1
synth,test=lockloss,seed3,213.1,2400,8.9
synth,test=modes,ones,141.7,2400,5.9
synth,test=modes,seed1,159.4,2400,6.6
synth,test=modes,seed2,130.1,2400,5.4
synth,test=modes,seed3,131.1,2400,5.5
synth,test=passthrough,ones,1.6,2400,0.1
synth,test=passthrough,seed1,1.8,2400,0.1
synth,test=passthrough,seed2,1.8,2400,0.1
synth,test=passthrough,seed3,1.8,2400,0.1
synth,test=resets,ones,20.6,2400,0.9
synth,test=resets,seed1,16.2,2400,0.7
synth,test=resets,seed2,19.6,2400,0.8
synth,test=resets,seed3,21.5,2400,0.9
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,20.3,2400,0.8
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,14.7,2400,0.6
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,16.3,2400,0.7
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,21.4,2400,0.9
synth,test=spi,ones,13.7,2400,0.6
synth,test=spi,seed1,11.4,2400,0.5
synth,test=spi,seed2,11.2,2400,0.5
synth,test=spi,seed3,13.3,2400,0.6
synth,test=tps,ones,71.7,2400,3.0
synth,test=tps,seed1,75.7,2400,3.2
synth,test=tps,seed2,68.7,2400,2.9
synth,test=tps,seed3,68.2,2400,2.8
synth,test=tracking,ones,7.3,2400,0.3
synth,test=tracking,seed1,6.8,2400,0.3
synth,test=tracking,seed2,8.1,2400,0.3
synth,test=tracking,seed3,7.8,2400,0.3
