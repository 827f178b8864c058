# ============================================================================
# eq_reference.tcl
# Equivalence reference and job file for one level
# ============================================================================
# Run from the repository root. The reference leaves out the scan outputs,
# which the RTL ties to 0 and the layout drives from the chains.

set level   $::env(EQ_LEVEL)
set job_dir $::env(EQ_DIR)
set in_dir  $job_dir/in

source flow/platform.tcl
source flow/$level/settings.tcl

set libraries [concat [cell_libs ss] $macro_libs]
read_liberty $libraries
read_rtl -top $design_top {*}$::env(EQ_FILES)
remove_ports $eq_removed_ports

write_reference -findings $in_dir/findings.txt $in_dir/ref.v

# ============================================================================
# Job file
# ============================================================================

set handle [open tools/eq_job.yaml.in]
set job [read $handle]
close $handle

set quoted [join [lmap lib $libraries { format '%s' $lib }] {, }]
set job [string map [list \
    @TOP@       $design_top \
    @LIBERTY@   "\[$quoted\]" \
    @CLOCKS@    "\[[join [lmap clock $eq_clocks { format '%s' $clock }] {, }]\]" \
    @CONSTANTS@ "\{[join [lmap {name value} $eq_constants { format {%s: %s} $name $value }] {, }]\}" \
    @THREADS@   $::env(EQ_THREADS) \
    @WALL@      $::env(EQ_WALL_S)] $job]

set handle [open $job_dir/job.yaml w]
puts -nonewline $handle $job
close $handle
