# ============================================================================
# power_grid.tcl : M8/M9 mesh over M1/M2 rails
# ============================================================================
# The supply runs on M8 and M9, whose straps are the block's pins, and comes
# down to the M1/M2 rails through a strap on every layer from M5 up. A via
# stack straight from M5 to M8 leaves pads on M6 and M7 as tall as the M8
# strap, which break the kit's maximum M6 width (0.64 um) and V7 enclosure,
# so M6 and M7 carry straps of their own and every via joins two adjacent
# layers. Signals keep M1 to M7 around them.

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The rails between two macros are fed only by the M5 straps that fall in
# their channel, since the macro halo cuts the others. At a 10.8 um pitch
# the 8.7 um channel east of the lane 1 coefficient macro had its VDD rails
# fed from one end, and four SRAM clock buffers at the other end read 3.0%
# of drop in run 8. M5 at half that pitch puts a strap of each net into
# every channel (0.8% there on the same placement).
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 2.58  -pitch 5.4  -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7

# The default via arrays on V5 to V8 are packed closer than the kit's cut
# spacing rules allow, so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# Denser M5 straps over each macro, so that the narrowest one (8.36 um) gets
# several of each net on its M4 pins. The offset keeps the outermost strap
# off the macro's edge, where the pins end and no via fits.
define_pdn_grid -name sram -voltage_domains CORE -macro -halo {2 2 2 2} \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_64x64}

add_pdn_stripe -grid sram -layer M5 -width 0.12  -spacing 0.96  -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.0

# The core's M7 straps at 10.8 um can miss a macro 8.36 um wide, which left
# its current to run along M6 to the next one (3.4% drop at a coefficient
# macro in run 5). M7 straps over each macro take it up to M8 in place.
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}
