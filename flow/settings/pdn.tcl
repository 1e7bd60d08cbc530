# ============================================================================
# pdn.tcl : power grid pitches and feed points
# ============================================================================

set pdn_m5_pitch        5.4
set pdn_m5_pitch_macro  2.7
set pdn_m6_pitch        5.4
set pdn_m7_pitch        10.8
set pdn_m8_pitch        12.0
set pdn_m9_pitch        12.0
set pdn_bump_pitch      50.0
set pdn_bump_size       16.0
set pdn_supply_volts    0.7
set pdn_ir_limit_pct    3.0
