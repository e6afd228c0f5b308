lassign $argv rtl_dir netlist stages out_dir
set top naranjilla_cor
file mkdir $out_dir
set out_dir [file normalize $out_dir]
set stages [file normalize $stages]

# LIBRARIES
set pdk $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    lappend libraries $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach library $libraries {
    read_liberty $library
}

# REFERENCE
# scan_out is tied low in the RTL and rewired by the scan step, so it is left out of both sides.
read_rtl -top $top [lsort [glob $rtl_dir/*.v]]
remove_ports scan_out
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# NETLIST WITHOUT SCAN OUTPUTS
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ");" $text [string first "module $top" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\M} $header "" header
set text $header[string range $text [expr {$header_end + 1}] end]
if {![regsub {\moutput\s+(\[7:0\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text]} {
    error "no scan_out output in $netlist"
}
set copy [open $out_dir/net.v w]
puts -nonewline $copy $text
close $copy

# JOB
# An x in the RTL (undriven nets, open cases) may take any value in the netlist.
set golden_x free
set findings [open $out_dir/ref.findings]
while {[gets $findings line] >= 0} {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} { set golden_x dont_care }
}
close $findings

set job [open $out_dir/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['$out_dir/ref.v', '$out_dir/ref.v.boxes'\]"
puts $job "  - \['$out_dir/net.v', '$out_dir/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['[join $libraries "', '"]'\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk_smp', 'pclk', 'tck'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['$stages'\]"
puts $job "threads: 8"
puts $job "budget_wall_s: 3600"
puts $job "report_json: '$out_dir/report.json'"
puts $job "log_file: '$out_dir/eqcheck.log'"
close $job
