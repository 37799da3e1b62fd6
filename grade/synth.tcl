# written by scripts/make_grade.py from flow/synth.tcl; edit that file and run make grade-files
yosys -import
package require json

set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

# cell libraries
set stdcell_lib $::env(STDCELL_SLOW_LIB)
read_liberty -lib $stdcell_lib
foreach macro [dict get $design macros] {
    read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $cell
}

# elaboration
read_slang --top $top -G NUM_CLASSES=$::env(NUM_CLASSES) \
    --keep-hierarchy --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top

# generic synthesis
# Multipliers are mapped as radix-4 Booth arrays, which halves the partial products of the lanes'
# 16 x 13 multiply.
synth -top $top -run :fine -booth
synth -top $top -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# Registers are named after the RTL signal they drive before mapping, so that
# the equivalence proofs can pair them by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt_clean -purge

# Each unit is mapped in its own module and flattened only afterwards, so that
# equal registers in different lanes are never merged into one driver that
# spans the die.
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# Mapped against the clock period so that ABC recovers area off the critical
# paths. The delay-oriented script met timing with 30% more cells, and the
# adders are already parallel-prefix from the kogge-stone map above.
set abc_constraints $out_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $channel "set_load $::env(ABC_LOAD_FF)"
close $channel

abc -D $::env(ABC_CLOCK_PS) -liberty $stdcell_lib {*}$dont_use -constr $abc_constraints
setundef -zero
opt_clean -purge

# cells by unit
set stat_file $report_dir/synth_modules.json
tee -q -o $stat_file stat -json -liberty $stdcell_lib -top $top
set channel [open $stat_file]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel

# Every instance is its own module here (type$top.path), so a module's cells
# are charged to the innermost unit whose path contains it.
set unit_types {pixel_in score_seq score_lane label_out train_accum factor_engine reg_port reg_file}
set paths {}
dict for {name figures} $modules {
    set name [string trimleft $name \\]
    set path ""
    if {$name ne $top} {
        set path [string range $name [expr {[string first {$} $name] + [string length $top] + 2}] end]
    }
    dict set paths $name $path
    if {[lindex [split $name {$}] 0] in $unit_types} {
        dict set units $path [dict create module [lindex [split $name {$}] 0] cells 0 registers 0 area 0.0 macros 0]
    }
}
dict set units "" [dict create module $top cells 0 registers 0 area 0.0 macros 0]

dict for {name figures} $modules {
    set path [dict get $paths [string trimleft $name \\]]
    set owner ""
    foreach unit [dict keys $units] {
        if {($path eq $unit || [string first "$unit." $path] == 0) && [string length $unit] > [string length $owner]} {
            set owner $unit
        }
    }
    dict for {type count} [dict get $figures num_cells_by_type] {
        if {[dict exists $paths $type]} continue
        if {[string match RM_* $type]} {
            dict with units $owner { incr macros $count }
        } elseif {![regexp {^sg13g2_(buf|dlygate|tiehi|tielo)} $type]} {
            set cell_area [rtlil::get_attr -mod -string $type area]
            dict with units $owner {
                incr cells $count
                set area [expr {$area + $count * $cell_area}]
                if {[regexp {^sg13g2_s?df} $type]} { incr registers $count }
            }
        }
    }
}

set channel [open $report_dir/synth_units.txt w]
puts $channel [format "%-40s %-14s %8s %9s %11s %6s" unit module cells registers area_um2 macros]
set total [dict create cells 0 registers 0 area 0.0 macros 0]
foreach path [lsort -dictionary [dict keys $units]] {
    dict with units $path {
        puts $channel [format "%-40s %-14s %8d %9d %11.1f %6d" \
            [expr {$path eq "" ? "(top level)" : $path}] $module $cells $registers $area $macros]
        dict incr total cells $cells
        dict incr total registers $registers
        dict set total area [expr {[dict get $total area] + $area}]
        dict incr total macros $macros
    }
}
dict with total {
    puts $channel [format "%-40s %-14s %8d %9d %11.1f %6d" total "" $cells $registers $area $macros]
}
close $channel

# flat netlist
flatten
opt_clean -purge
splitnets
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
opt_clean -purge

tee -q -o $report_dir/synth_check.txt check -assert -mapped
tee -q -o $report_dir/synth_stat.txt stat -liberty $stdcell_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
