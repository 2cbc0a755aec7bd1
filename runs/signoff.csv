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
pca_compact,bench_cycles_per_branch,408
pca_compact,cell_area_um2,10830.3
pca_compact,core_area_um2,25194.2
pca_compact,die_area_um2,26901.8
pca_compact,die_aspect,1.5
pca_compact,excepted_endpoints,352
pca_compact,exceptions,14
pca_compact,hold_slack_ns,0.005546
pca_compact,max_delays_ns,0.833
pca_compact,period_ns,0.833
pca_compact,power_mw,56.2971
pca_compact,setup_slack_ns,0.007749
pca_compact,standard_cell_energy_nj,1412.85
pca_compact,synth_cells,79571
pca_compact,timed_endpoints,36030
pca_compact,wire_length_um,354455
pca_sram32,bench_cycles_per_branch,408
pca_sram32,cell_area_um2,10915.4
pca_sram32,core_area_um2,34047.7
pca_sram32,die_area_um2,36028.2
pca_sram32,die_aspect,1.5
pca_sram32,excepted_endpoints,352
pca_sram32,exceptions,14
pca_sram32,hold_slack_ns,0.007519
pca_sram32,max_delays_ns,0.833
pca_sram32,period_ns,0.833
pca_sram32,power_mw,113.366
pca_sram32,setup_slack_ns,0.028935
pca_sram32,standard_cell_energy_nj,1452.93
pca_sram32,synth_cells,79571
pca_sram32,timed_endpoints,36230
pca_sram32,wire_length_um,380488
