# ============================================================================
# timing_model.tcl : Liberty view of the block at one corner
# ============================================================================

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_SPEF VIEWS_MODEL_SDC VIEWS_EVALUATED VIEWS_SDF VIEWS_LIBERTY VIEWS_LIBRARY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "views: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(VIEWS_ODB) $::env(VIEWS_LIBS) $::env(VIEWS_SPEF) $::env(VIEWS_MODEL_SDC) $::env(VIEWS_EVALUATED)] {
  if {![file isfile $file]} {
    puts "views: no file $file"
    exit 1
  }
}

# Only this corner's libraries are loaded, since with several corners the
# fast view would take the slow clock-to-output
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
read_sdc $::env(VIEWS_MODEL_SDC)

# ----------------------------------------------------------------------------
# Derated delays
# ----------------------------------------------------------------------------
# write_timing_model sets the derates aside while it times the block, so
# the OCV and SRAM derates would be lost. The delays are written out, scaled
# by the same derates (early into the minimum, late into the maximum) and
# annotated back, so that every arc of the view carries them.
set nominal [file rootname $::env(VIEWS_SDF)].nominal.sdf
write_sdf -no_timestamp -no_version -digits 6 $nominal
# VIEWS_EARLY=1 writes the early delays into both values, for the view of
# the early clock-to-output
set early [expr {[info exists ::env(VIEWS_EARLY)] && $::env(VIEWS_EARLY) eq "1" ? "early" : ""}]
exec python3 [file join [file dirname [info script]] derate_sdf.py] \
  $::env(VIEWS_EVALUATED) $nominal $::env(VIEWS_SDF) {*}$early >@ stdout 2>@ stderr

# The writer adds an entry without a condition for each pair of pins: the
# worst of the conditional arcs where the cell has no default arc, which the
# reader cannot place (warning 191), or the default arc's own (XNOR2).
# derate_sdf.py puts those entries before the conditional ones, which then
# annotate their own arcs.
suppress_message STA 191
read_sdf $::env(VIEWS_SDF)
report_annotated_delay

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(VIEWS_LIBERTY)
exec python3 [file join [file dirname [info script]] anchor_outputs.py] \
  $::env(VIEWS_EVALUATED) $::env(VIEWS_LIBERTY) >@ stdout 2>@ stderr
puts "views: wrote $::env(VIEWS_LIBERTY)"
