netlist,test,start,seconds,timeout_s,share_pct
final,test=acquisition,ones,518.1,2400,21.6
final,test=acquisition,seed1,507.0,2400,21.1
final,test=acquisition,seed2,510.6,2400,21.3
final,test=acquisition,seed3,505.9,2400,21.1
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,53.7,2400,2.2
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,54.8,2400,2.3
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,51.9,2400,2.2
final,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,51.6,2400,2.2
final,test=fft8k,ones,108.5,2400,4.5
final,test=fft8k,seed1,99.7,2400,4.2
final,test=fft8k,seed2,110.8,2400,4.6
final,test=fft8k,seed3,105.1,2400,4.4
final,test=idle,ones,21.2,2400,0.9
final,test=idle,seed1,23.9,2400,1.0
final,test=idle,seed2,23.4,2400,1.0
final,test=idle,seed3,21.2,2400,0.9
final,test=lockloss,ones,949.9,2400,39.6
final,test=lockloss,seed1,961.4,2400,40.1
final,test=lockloss,seed2,928.7,2400,38.7
final,test=lockloss,seed3,951.8,2400,39.7
final,test=modes,ones,445.6,2400,18.6
final,test=modes,seed1,418.6,2400,17.4
final,test=modes,seed2,427.0,2400,17.8
final,test=modes,seed3,444.4,2400,18.5
final,test=passthrough,ones,8.6,2400,0.4
final,test=passthrough,seed1,7.6,2400,0.3
final,test=passthrough,seed2,8.1,2400,0.3
final,test=passthrough,seed3,7.6,2400,0.3
final,test=resets,ones,80.4,2400,3.4
final,test=resets,seed1,81.4,2400,3.4
final,test=resets,seed2,83.9,2400,3.5
final,test=resets,seed3,81.8,2400,3.4
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,80.3,2400,3.3
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,78.2,2400,3.3
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,78.2,2400,3.3
final,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,82.0,2400,3.4
final,test=spi,ones,54.1,2400,2.3
final,test=spi,seed1,53.1,2400,2.2
final,test=spi,seed2,54.9,2400,2.3
final,test=spi,seed3,52.2,2400,2.2
final,test=tps,ones,316.0,2400,13.2
final,test=tps,seed1,320.3,2400,13.3
final,test=tps,seed2,303.4,2400,12.6
final,test=tps,seed3,313.7,2400,13.1
final,test=tracking,ones,35.4,2400,1.5
final,test=tracking,seed1,34.7,2400,1.4
final,test=tracking,seed2,35.0,2400,1.5
final,test=tracking,seed3,35.1,2400,1.5
synth,test=acquisition,ones,188.8,2400,7.9
synth,test=acquisition,seed1,195.4,2400,8.1
synth,test=acquisition,seed2,191.6,2400,8.0
synth,test=acquisition,seed3,193.1,2400,8.0
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",ones,21.0,2400,0.9
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed1,22.6,2400,0.9
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed2,20.5,2400,0.9
synth,"test=bist_fault,seed=10,ram_fault3=fff_37_1,ram_fault4=fff_12_0,ram_fault5=aaa_58_1,ram_fault6=ccc_3",seed3,20.8,2400,0.9
synth,test=fft8k,ones,38.0,2400,1.6
synth,test=fft8k,seed1,36.2,2400,1.5
synth,test=fft8k,seed2,35.6,2400,1.5
synth,test=fft8k,seed3,36.8,2400,1.5
synth,test=idle,ones,8.7,2400,0.4
synth,test=idle,seed1,8.7,2400,0.4
synth,test=idle,seed2,9.0,2400,0.4
synth,test=idle,seed3,8.6,2400,0.4
synth,test=lockloss,ones,361.9,2400,15.1
synth,test=lockloss,seed1,355.3,2400,14.8
synth,test=lockloss,seed2,373.2,2400,15.5
synth,test=lockloss,seed3,355.6,2400,14.8
synth,test=modes,ones,168.7,2400,7.0
synth,test=modes,seed1,161.1,2400,6.7
synth,test=modes,seed2,166.6,2400,6.9
synth,test=modes,seed3,170.1,2400,7.1
synth,test=passthrough,ones,3.2,2400,0.1
synth,test=passthrough,seed1,3.2,2400,0.1
synth,test=passthrough,seed2,4.7,2400,0.2
synth,test=passthrough,seed3,3.1,2400,0.1
synth,test=resets,ones,29.3,2400,1.2
synth,test=resets,seed1,33.1,2400,1.4
synth,test=resets,seed2,30.8,2400,1.3
synth,test=resets,seed3,33.9,2400,1.4
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",ones,34.2,2400,1.4
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed1,34.8,2400,1.5
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed2,28.7,2400,1.2
synth,"test=resets,verilator+rand+reset+2,verilator+seed+3,seed=3",seed3,32.9,2400,1.4
synth,test=spi,ones,24.5,2400,1.0
synth,test=spi,seed1,20.5,2400,0.9
synth,test=spi,seed2,21.4,2400,0.9
synth,test=spi,seed3,21.4,2400,0.9
synth,test=tps,ones,130.9,2400,5.5
synth,test=tps,seed1,121.6,2400,5.1
synth,test=tps,seed2,125.9,2400,5.2
synth,test=tps,seed3,127.7,2400,5.3
synth,test=tracking,ones,13.8,2400,0.6
synth,test=tracking,seed1,13.9,2400,0.6
synth,test=tracking,seed2,13.1,2400,0.5
synth,test=tracking,seed3,13.7,2400,0.6
