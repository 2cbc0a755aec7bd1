name,figure,value
pca,bench_cycles_per_branch,408
pca,cell_area_um2,10881.4
pca,core_area_um2,34047.7
pca,die_area_um2,36028.2
pca,die_aspect,1.5
pca,excepted_endpoints,352
pca,exceptions,14
pca,hold_slack_ns,0.005422
pca,max_delays_ns,0.833
pca,period_ns,0.833
pca,power_mw,56.3851
pca,setup_slack_ns,0.019051
pca,standard_cell_energy_nj,1418.89
pca,synth_cells,79571
pca,timed_endpoints,36030
pca,wire_length_um,372458
