# synthesis: tools/synth.tcl NETLIST SDC RTL...
SYNTH = gatesyn tools/synth.tcl

# layout: one OpenROAD script a stage
PNR = laypnr -exit

# pictures
VIEWER = openroad -exit
FOUR_STATE_SIM = poppy sim
