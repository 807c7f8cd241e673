Placed trials at 833 ps
=======================

Generated in part: the two tables are the output of ``make slack-classes`` (``flow/slack_classes.tcl``
and ``flow/slack_classes.py``) on the placed databases of each trial; the text around them is
written by hand.

Both trials ran ``make place`` at ``NUM_CORES=6`` under ``constraints/func_1200.sdc``: scan flops
swapped in, clock gates in the netlist, 5% OCV and 27 ps setup uncertainty, ideal clocks and
placement parasitics, at the slow corner. Endpoints are listed once, at their worst path, when
their slack is under +66 ps, the figure under which a path of 1.3 at 889 ps misses the 1.2 GHz
target of +10 ps. "under 0" counts failing endpoints and "under +10" endpoints short of the target.

Trial ``trial-0``: RTL of 1.3 with ECO 1, unchanged otherwise
--------------------------------------------------------------

Worst slack -23.5 ps, total negative slack -5,298 ps.

================ ======== ======= ========= ====== ========================================================================================================
class            worst ps under 0 under +10 listed worst path
================ ======== ======= ========= ====== ========================================================================================================
bank_write       -23.5    336     432       512    u_acc3.u_bank1.u_macro/rdata_out[2] to u_acc3.u_bank1.u_macro/wdata_in[8]
sort             -20.7    164     195       210    u_ring_sort.g_layer[2].layer_output[102]$_DFF_P_/QN to u_ring_sort.g_layer[5].layer_output[39]$_DFF_P_/D
register_port    -7.1     2       5         32     u_register_port.cfg_addr[3]$_DFFE_PP_/QN to u_register_port.core_rdata_q[5]$_DFFE_PP_/D
accumulate_read  +1.6     0       16        196    u_acc3.u_bank1.u_macro/rdata_out[2] to u_acc3.forward_word_q[29]$_DFF_P_/D
correction       +22.3    0       0         12     u_correction.s2_density_q[3]$_DFF_P_/QN to u_correction.s3_product_q[23]$_DFF_P_/D
accumulate_other +23.5    0       0         155    u_acc2.write_bank_q$_DFF_P_/QN to u_acc0.forward_word_q[61]$_DFF_P_/D
density          +45.2    0       0         10     u_density.reciprocal_value_q[15]$_DFF_P_/QN to u_density.partial_high_q[21]$_DFF_P_/D
ready_out        +48.8    0       0         4      u_core_reset_sync.stage2_q$_DFF_P_/QN to dep3_ready
other            +53.1    0       0         1      u_status_counters.pulse_q[8]$_SDFF_PP0_/QN to u_status_counters.counter_q[8][31]$_SDFFCE_PN0P_/D
================ ======== ======= ========= ====== ========================================================================================================


The sort and the bank write data are the two large classes. The sort's worst path runs from
``u_ring_sort.g_layer[2].layer_output`` through three compare-exchange layers to
``g_layer[5].layer_output`` (-20.7 ps), with 164 endpoints failing. Each of its stages holds three
layers of a 16-bit compare and a 2:1 select, and the plan expects these cells to be sized and
SLVT already; this trial did not try sizing them. The lever taken is the planned one: two
layers a stage.

Trial ``trial-1``: the sort at two layers a stage
-------------------------------------------------

``rtl/ring_sort.sv`` registers after layers 2, 4, 6, 8 and 10 instead of 3, 6, 9 and 10: five
stages, still one ring a cycle, and the densities one cycle later. Worst slack +12.9 ps, total
negative slack 0.

============= ======== ======= ========= ====== =============================================================================================
class         worst ps under 0 under +10 listed worst path
============= ======== ======= ========= ====== =============================================================================================
bank_write    +12.9    0       0         496    u_acc3.u_bank1.u_macro/rdata_out[9] to u_acc3.u_bank1.u_macro/wdata_in[56]
ready_out     +41.4    0       0         4      u_core_reset_sync.stage2_q$_DFF_P_/QN to dep3_ready
sort          +45.2    0       0         95     u_readout.ring_bins[31]$_DFF_P_/QN to u_ring_sort.g_layer[1].layer_output[4]$_DFF_P_/D
register_port +63.2    0       0         1      u_register_port.cfg_addr[12]$_DFFE_PP_/QN to u_register_port.core_rdata_q[21]$_SDFFCE_PP0P_/D
============= ======== ======= ========= ====== =============================================================================================


The sort class falls from 195 endpoints short of the target to none (worst +45.2 ps), and the
bank write-data class, which had also gained from the repair's attention leaving the sort, no
longer fails at placement. The register-port and accumulate-read classes leave the list or
clear the target. What remains to watch after the tree is the bank write data, where hold
delay cells on the SRAM inputs cost setup.
