# ---------------------------------------------------------------------------
# top_pdn.tcl  Top power grid: rails, M5 straps, M8/M9 mesh
# ---------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set halo $::env(TOP_MACRO_HALO)

# ---------------------------------------------------------------------------
# Top rows and mesh
# ---------------------------------------------------------------------------

# pdngen cuts this grid's M1, M2 and M5 around the partitions, whose own
# M5 carries their supply pins. M6 and M7 get only the via stacks. M9
# alternates VDD and VSS every 5 um, so that a 16 um bump covers one or two
# straps of its own net and none of the other.
# A stack from M5 to M8 leaves an M6 pad as tall as the M8 strap is wide,
# and M6 may be at most 640 nm tall: 1.6 um M8 straps broke that rule at
# every stack (1,595 M6.W.2 markers, run top_eco). M8 straps of 0.6 um at a
# 4 um pitch keep the pads at 0.53 um and the same share of M8 per net, and
# give 2.5 times as many stacks. Capping the stacks at 8 rows of cuts
# instead raised the drop at the 0.1% worst cells by 15 mV in an own
# estimate on the placed top (trial run top_pdn), while the narrower straps
# lowered it by 9 mV.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe  -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid top -layer M8 -width 0.6   -spacing 1.4   -pitch 4.0  -offset 2.0
add_pdn_stripe  -grid top -layer M9 -width 1.6   -spacing 3.4   -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# Default via arrays above M5 break the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions and spine SRAMs
# ---------------------------------------------------------------------------

define_pdn_grid -name partition -macro -cells pimc_branch -voltage_domains CORE \
  -halo         [list $halo $halo $halo $halo]
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch {0.34 0.08}

# An SRAM's supply pins are M4 stripes across it. With only the core's M5
# straps over it, the two 8.4 um wide register files got two VDD straps
# each and drew their current through them: 3.34% of drop there against
# 2% (run top_eco). Their own M5 straps every 1.08 um, with stacks to M8,
# took the drop at u_proj_lo from 31 to 21 mV in the own estimate (trial
# run top_pdn).
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeregfile_64x64} \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08}
