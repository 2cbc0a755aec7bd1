# Every legalized cell and SRAM must reach the grid.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
