Second sign-off run and the ECO stage
=====================================

Run: ``signoff run`` on the layout of commit 4688e47 (M9 stripes, port
buffers, the domain rule for added cells). It was stopped after 1,250 s, once
the checks below had reported, to judge the ECO's layout in full instead.

::

  PASS  equiv, rtl, lvs, macros, grid, placement, design, bench, coverage, corners, power
  FAIL  structure    fail constant_output: 17 constant outputs ...: prdata[15], prdata[16] ...
  FAIL  crossings    presetn to u_aon.u_apb_regs.ack_lost: stage 1 of 2 ... must feed one flip-flop
  FAIL  electrical   slew/func/SS: 59 pins over; worst rebuffer8026/A 1.065 ns (at most 0.32)
                     port_buffers: 14 ports meet logic with no buffer or pad between: scan_out[0] ...
  FAIL  slack        hold/func/FF: -0.009499 ns, u_core/u_dec.column_word[826]$_DFF_P_/QN to
                     u_core/u_dec.g_bank[13].u_bank.u_sram.u_ram/wd_in[58]; 14 of 29545 endpoints miss
                     removal/shift/FF: -0.003641 ns, rst_n to u_aon/u_clk_reset_sync.stage1/RESETN

Setup passed in every mode and corner. The scan_out[14] fault of the first
run is gone: equivalence and the RTL comparison pass.

Diagnosis and fixes:

* The buffer that the flow had put on ``test_mode`` hid the reset test muxes
  from the crossing search, which then saw ``presetn`` reach the APB
  registers' data pins. ``test_mode``, static in every mode, keeps no buffer.
* The core scan outputs leave through kept clamps, which ``buffer_ports``
  passes over; they get their buffers by hand.
* The decision macros need 50 ps of hold, which the repair on global-route
  parasitics had met and the routed wires took back. An ECO stage now
  extracts the routed design, repairs slew, setup and hold with 20 ps of hold
  margin at both corners, and routes the changed nets again.
* Two more buffers (six) delay the resets into the synchronizers' clears.

The placement of this flow then met setup (+0.2 ps, TNS 0), the tree +9.3 ps,
global routing +0.5 ps and +12.4 ps of hold. Before the ECO the extracted
design read -76.5 ps setup; after it +1.4 ps at the slow corner, 0 router
markers.
