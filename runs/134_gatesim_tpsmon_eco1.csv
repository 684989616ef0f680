netlist,test,start,seconds,timeout_s,share_pct
final,test=acquisition,ones,556.7,2400,23.2
final,test=acquisition,seed1,555.3,2400,23.1
final,test=acquisition,seed2,516.2,2400,21.5
final,test=acquisition,seed3,547.4,2400,22.8
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,61.1,2400,2.5
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,61.0,2400,2.5
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,59.9,2400,2.5
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,59.3,2400,2.5
final,test=fft8k,ones,97.0,2400,4.0
final,test=fft8k,seed1,103.8,2400,4.3
final,test=fft8k,seed2,100.9,2400,4.2
final,test=fft8k,seed3,101.4,2400,4.2
final,test=idle,ones,22.9,2400,1.0
final,test=idle,seed1,23.0,2400,1.0
final,test=idle,seed2,24.4,2400,1.0
final,test=idle,seed3,21.7,2400,0.9
final,test=lockloss,ones,1267.0,2400,52.8
final,test=lockloss,seed1,1261.4,2400,52.6
final,test=lockloss,seed2,1250.9,2400,52.1
final,test=lockloss,seed3,1275.2,2400,53.1
final,test=modes,ones,476.5,2400,19.9
final,test=modes,seed1,471.4,2400,19.6
final,test=modes,seed2,475.7,2400,19.8
final,test=modes,seed3,467.2,2400,19.5
final,test=passthrough,ones,8.8,2400,0.4
final,test=passthrough,seed1,9.5,2400,0.4
final,test=passthrough,seed2,8.7,2400,0.4
final,test=passthrough,seed3,9.1,2400,0.4
final,test=resets,ones,91.1,2400,3.8
final,test=resets,seed1,87.3,2400,3.6
final,test=resets,seed2,89.3,2400,3.7
final,test=resets,seed3,89.4,2400,3.7
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,90.0,2400,3.8
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,88.6,2400,3.7
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,88.1,2400,3.7
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,89.0,2400,3.7
final,test=spi,ones,54.6,2400,2.3
final,test=spi,seed1,57.1,2400,2.4
final,test=spi,seed2,56.9,2400,2.4
final,test=spi,seed3,56.9,2400,2.4
final,test=tps,ones,383.6,2400,16.0
final,test=tps,seed1,357.6,2400,14.9
final,test=tps,seed2,366.3,2400,15.3
final,test=tps,seed3,372.5,2400,15.5
final,test=tracking,ones,34.3,2400,1.4
final,test=tracking,seed1,36.8,2400,1.5
final,test=tracking,seed2,38.0,2400,1.6
final,test=tracking,seed3,39.5,2400,1.6
synth,test=acquisition,ones,213.3,2400,8.9
synth,test=acquisition,seed1,209.4,2400,8.7
synth,test=acquisition,seed2,212.7,2400,8.9
synth,test=acquisition,seed3,213.9,2400,8.9
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,25.6,2400,1.1
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,25.9,2400,1.1
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,27.0,2400,1.1
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,24.5,2400,1.0
synth,test=fft8k,ones,44.5,2400,1.9
synth,test=fft8k,seed1,40.3,2400,1.7
synth,test=fft8k,seed2,44.8,2400,1.9
synth,test=fft8k,seed3,45.3,2400,1.9
synth,test=idle,ones,9.3,2400,0.4
synth,test=idle,seed1,9.2,2400,0.4
synth,test=idle,seed2,9.8,2400,0.4
synth,test=idle,seed3,9.1,2400,0.4
synth,test=lockloss,ones,478.8,2400,19.9
synth,test=lockloss,seed1,441.4,2400,18.4
synth,test=lockloss,seed2,475.9,2400,19.8
synth,test=lockloss,seed3,439.7,2400,18.3
synth,test=modes,ones,183.5,2400,7.6
synth,test=modes,seed1,181.6,2400,7.6
synth,test=modes,seed2,159.0,2400,6.6
synth,test=modes,seed3,171.0,2400,7.1
synth,test=passthrough,ones,3.2,2400,0.1
synth,test=passthrough,seed1,3.1,2400,0.1
synth,test=passthrough,seed2,2.7,2400,0.1
synth,test=passthrough,seed3,3.2,2400,0.1
synth,test=resets,ones,34.8,2400,1.4
synth,test=resets,seed1,31.7,2400,1.3
synth,test=resets,seed2,36.6,2400,1.5
synth,test=resets,seed3,34.7,2400,1.4
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,31.2,2400,1.3
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,33.8,2400,1.4
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,30.5,2400,1.3
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,36.6,2400,1.5
synth,test=spi,ones,24.5,2400,1.0
synth,test=spi,seed1,24.1,2400,1.0
synth,test=spi,seed2,22.8,2400,0.9
synth,test=spi,seed3,24.7,2400,1.0
synth,test=tps,ones,160.3,2400,6.7
synth,test=tps,seed1,159.5,2400,6.6
synth,test=tps,seed2,153.3,2400,6.4
synth,test=tps,seed3,155.6,2400,6.5
synth,test=tracking,ones,15.2,2400,0.6
synth,test=tracking,seed1,14.5,2400,0.6
synth,test=tracking,seed2,15.4,2400,0.6
synth,test=tracking,seed3,15.3,2400,0.6
