name,figure,value
lochsa_sus,bench_selection_cycles,17821
lochsa_sus,cell_area_um2,16060.2
lochsa_sus,core_area_um2,53239.3
lochsa_sus,die_area_um2,55294.3
lochsa_sus,die_aspect,1.50042
lochsa_sus,excepted_endpoints,0
lochsa_sus,exceptions,3
lochsa_sus,hold_slack_ns,0.005047
lochsa_sus,period_ns,1.25
lochsa_sus,power_mw,59.2124
lochsa_sus,setup_slack_ns,0.005353
lochsa_sus,synth_cells,101810
lochsa_sus,timed_endpoints,55969
lochsa_sus,wire_length_um,687101
lochsa_sus_eco1,bench_selection_cycles,17821
lochsa_sus_eco1,cell_area_um2,16064.2
lochsa_sus_eco1,core_area_um2,53239.3
lochsa_sus_eco1,die_area_um2,55294.3
lochsa_sus_eco1,die_aspect,1.50042
lochsa_sus_eco1,excepted_endpoints,0
lochsa_sus_eco1,exceptions,3
lochsa_sus_eco1,hold_slack_ns,0.001683
lochsa_sus_eco1,period_ns,1.25
lochsa_sus_eco1,power_mw,59.1646
lochsa_sus_eco1,setup_slack_ns,0.005412
lochsa_sus_eco1,synth_cells,101427
lochsa_sus_eco1,timed_endpoints,55973
lochsa_sus_eco1,wire_length_um,687982
lochsa_sus_recovered,bench_selection_cycles,17821
lochsa_sus_recovered,cell_area_um2,16060.2
lochsa_sus_recovered,core_area_um2,53239.3
lochsa_sus_recovered,die_area_um2,55294.3
lochsa_sus_recovered,die_aspect,1.50042
lochsa_sus_recovered,excepted_endpoints,0
lochsa_sus_recovered,exceptions,3
lochsa_sus_recovered,hold_slack_ns,0.005047
lochsa_sus_recovered,period_ns,1.25
lochsa_sus_recovered,power_mw,59.1607
lochsa_sus_recovered,setup_slack_ns,0.005412
lochsa_sus_recovered,synth_cells,101810
lochsa_sus_recovered,timed_endpoints,55969
lochsa_sus_recovered,wire_length_um,687101
