# Top decoupling

# The kit's decap cells carry the gates of its inverters of the same fins,
# whose input pin is 0.62 fF for 6 fins in the typical view: about 0.1 fF a fin.
set decap_prefix decap_
set decap_cells {
  DECAPx10_ASAP7_75t_R 6.20
  DECAPx6_ASAP7_75t_R 3.72
  DECAPx4_ASAP7_75t_R 2.48
  DECAPx2_ASAP7_75t_R 1.24
  DECAPx1_ASAP7_75t_R 0.62
}
# The rising edge with every gate open needs 157.3 pF beyond the quiet
# capacitance (make decap-budget-top on release 1.4's tree stage). Release
# 1.2's 88 pF came within 9 um of the points, and this takes about 8,140 um²
# of the 8,970 um² that half of each gap gives, so the reach is wider.
set decap_budget_ff 157300
set decap_reach 30.0
set decap_gap_share 0.5
set decap_gap_keep 0.54
set decap_groups {feedthrough_stage1 feedthrough_stage2}
set decap_cells_near {u_core.u_arbiter.*}
set decap_pin_step 5.4
