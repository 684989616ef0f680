name,figure,value
tpsmon,cell_area_um2,965252
tpsmon,core_area_um2,6.97927e+06
tpsmon,die_area_um2,1.12359e+07
tpsmon,excepted_endpoints,14860
tpsmon,exceptions,17
tpsmon,hold_slack_ns,0.086771
tpsmon,max_delays_ns,9.7
tpsmon,period_ns,9.7087
tpsmon,setup_slack_ns,1.3095
tpsmon,timed_endpoints,44310
