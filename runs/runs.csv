run,design,stage,threads,cells,cell_area_um2,utilization_pct,wns_ns,tns_ns,hold_ns,overflow,drc,note
001,stand-in core,pdn,8,,,,,,,,,Metal5 straps over the standard cells left 250 rail segments unconnected (PDN-0179)
002,stand-in core,detail_place,8,,737486,53.2,-52.87,-878.42,-0.71,0.0990,,scan data checks timed in func mode
003,stand-in core,detail_place,8,,737486,53.2,-3.43,-55.66,-0.71,0.0990,,SCD checks disabled in func mode
004,stand-in core,detail_place,8,53243,724122,53.0,0.23,0.00,-0.70,0.0995,,timing-driven global placement
005,tpsmon RTL (two butterflies),synth,8,59728,814126,,,,,,,clock gates on 8 register bits only
006,tpsmon RTL (two butterflies),synth,8,51035,,,,,,,,1227 clock gates on 5779 of 7747 register bits
007,tpsmon RTL (two butterflies),pdn,8,,,,,,,,,TM2.bR: 6 pairs of grid shapes closer than 5 um; 0 after the pad bars were cut back
008,tpsmon RTL (one butterfly),detail_place,8,52928,906206,55.5,-0.72,-2.26,-0.68,0.0984,,core 2641.4 um square from the synthesized area
009,tpsmon RTL (one butterfly),detail_place,8,52472,900039,55.4,-1.20,-8.34,-0.64,0.0999,,halo blockages for global placement
010,tpsmon RTL (one butterfly),detail_place,8,52545,900590,55.4,-1.08,-8.66,-0.66,0.0491,,global placement to 5% overflow
011,tpsmon RTL (one butterfly),detail_place,8,51971,898868,55.0,1.41,0.00,-0.59,0.0491,,setup repair after placement
