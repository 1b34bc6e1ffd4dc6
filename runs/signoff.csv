name,figure,value
lochsa_sus,bench_selection_cycles,17821
lochsa_sus,cell_area_um2,15974.7
lochsa_sus,core_area_um2,53239.3
lochsa_sus,die_area_um2,55294.3
lochsa_sus,excepted_endpoints,0
lochsa_sus,exceptions,3
lochsa_sus,hold_slack_ns,0.009793
lochsa_sus,period_ns,1.25
lochsa_sus,power_mw,58.7777
lochsa_sus,setup_slack_ns,0.009223
lochsa_sus,synth_cells,101810
lochsa_sus,timed_endpoints,56029
lochsa_sus,wire_length_um,684392
