# Antenna check of a routed DEF by OpenROAD, whose rules sign-off applies.
# The router's own check passed an SRAM address input that OpenROAD finds
# at 207.88 times its gate area on Metal4 (u_ffe_bank1 A_ADDR[3], run J10).
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/sg13g2_io.lef
read_lef $platform_dir/lef/bondpad_70x70.lef
read_lef $::env(PAD_BRIDGE_LEF)
foreach master $::env(SRAM_MASTERS) {
  read_lef $sram_dir/lef/$master.lef
}
read_def $::env(ANTENNA_DEF)
set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna check: $violations nets over the ratio"
