# Typhoon-ACQ flow setup
set top typhoon_acq
set results build/typhoon_acq
set reports build/flow/reports
set lib_dir build/flow/lib
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $results $reports

# Pin the thread count so that every run repeats exactly.
set_thread_count 4

# physical views, read by the floorplan stage only
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend lef_files $platform/lef/$master.lef
}

# read timing views, SS for setup and FF for hold
source $platform/liberty_suppressions.tcl
if {![info exists corners]} {
  set corners {ss}
}
define_corners {*}$corners
foreach corner $corners {
  set tag [string toupper $corner]
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*VT_${tag}_nldm_*.lib]] {
    read_liberty -corner $corner $lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

# Bar cells from repair once the design is loaded. The list is the platform's,
# with DFFHQx4 added because it has no scan twin. SLVT stays out unless a stage
# allows it.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
  if {![info exists ::allow_slvt] || !$::allow_slvt} {
    set_dont_use *_ASAP7_75t_SL
  }
}

# Let setup repair size the rising-edge scan flops and change their flavour.
# The loop's worst path at global route starts and ends on SDFHx1 LVT flops,
# with 85 ps from clock to QN and 25 ps of setup (run grt-d), and the flops
# stay barred from every other repair.
proc free_flop_sizing {} {
  set flops [get_lib_cells {SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_R}]
  if {[info exists ::allow_slvt] && $::allow_slvt} {
    lappend flops {*}[get_lib_cells SDFHx*_ASAP7_75t_SL]
  }
  unset_dont_use $flops
}
proc bar_flop_sizing {} {
  set_dont_use [get_lib_cells SDFHx*_ASAP7_75t_*]
}

# Read a stage database with its wire models.
proc load_stage {name} {
  global results platform
  read_db $results/$name.odb
  restrict_cells
  source $platform/setRC.tcl
}

# Read an SDC and stop on any name that matches nothing.
proc read_constraints {file} {
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  set misses [regexp -all -line {STA-0366|STA-0367|STA-0368|STA-0369|not found} $messages]
  if {$misses > 0} {
    utl::error FLW 1 "$file names $misses objects that do not exist"
  }
}

# Write the stage's database.
proc save_stage {name} {
  global results
  write_db $results/$name.odb
  puts "flow: wrote $results/$name.odb"
}
