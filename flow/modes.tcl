# read_sdc adds to what is loaded, so the func exceptions on the reset pins, which shift does
# not have, are taken off first; a leftover func bound would block hold repair in shift
proc read_mode {mode} {
  if {$mode eq "shift"} {
    unset_path_exceptions -hold -from [get_ports {rst_n cfg_rst_n}]
    unset_path_exceptions -setup -from [get_ports rst_n] -to [get_cells {u_core_reset_sync.stage1_q*}]
    unset_path_exceptions -setup -from [get_ports cfg_rst_n] -to [get_cells {u_cfg_reset_sync.stage1_q*}]
    read_sdc $::env(PUC_SHIFT_SDC)
  } else {
    read_sdc $::env(PUC_SDC)
  }
}
