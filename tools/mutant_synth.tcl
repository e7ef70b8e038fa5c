# Synthesis of one unit of a copy of the RTL, for the proof of a mutant
# against the unmutated RTL (tools/mutant_equiv.sh). Registers keep their
# RTL names and polarity and stay where they are constant or equal, as in
# tools/synth.tcl, so that the checker pairs them with the reference's.
# Arguments: the output folder, the unit's module, the file list (paths from
# the current folder) and the thread count. Writes net.v and stages/.
lassign $argv out_dir top file_list threads
file mkdir $out_dir

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_ebufn_*
  sg13g2_einvn_*
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n
set_thread_count $threads

set sources {}
set includes {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  set line [string trim [regsub {//.*$} $line {}]]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
    foreach path [split [string trimright $folder +] +] {
      lappend includes -include $path
    }
    continue
  }
  lappend sources $line
}
close $channel
read_rtl -top $top -arrays registers {*}$includes {*}$sources

# The instantiated clock gates stay, as in the chip's synthesis.
set kept [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/net.v
