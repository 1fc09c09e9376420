set platform_dir $::env(FLOW_HOME)/platforms/asap7
set platform_lib_dir $platform_dir/lib/NLDM
set platform_lef_dir $platform_dir/lef

set tech_lef $platform_lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Liberty tags of the corners
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF

proc vt_suffix {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

proc cell_lefs {vts} {
  global platform_lef_dir
  set files {}
  foreach vt $vts {
    lappend files $platform_lef_dir/asap7sc7p5t_28_[vt_suffix $vt]_1x_220121a.lef
  }
  return $files
}

proc cell_libs {vts corner} {
  global platform_lib_dir corner_tag
  set tag $corner_tag($corner)
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $platform_lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    lappend files $platform_lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  return $files
}

proc cell_gds {vts} {
  global platform_dir
  return [lmap vt $vts { set file $platform_dir/gds/asap7sc7p5t_28_[vt_suffix $vt]_220121a.gds }]
}

# The fakerams have one view only, at the typical corner.
proc macro_lefs {masters} {
  global platform_lef_dir
  return [lmap master $masters { set file $platform_lef_dir/$master.lef }]
}

proc macro_libs {masters} {
  global platform_lib_dir
  return [lmap master $masters { set file $platform_lib_dir/$master.lib }]
}

# OPENROAD SESSION
# Yosys sources this file too, so tool commands stay inside procs.
proc read_platform {vts macros corners} {
  global tech_lef
  read_lef $tech_lef
  foreach lef [cell_lefs $vts] { read_lef $lef }
  foreach lef [macro_lefs $macros] { read_lef $lef }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [cell_libs $vts $corner] [macro_libs $macros]] {
      read_liberty -corner $corner $lib
    }
  }
}

proc set_platform_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

# Tracks from the platform's own table, for the layers the block may use
proc make_platform_tracks {layers} {
  global platform_dir
  set table [open $platform_dir/openRoad/make_tracks.tcl]
  foreach line [split [read $table] \n] {
    if {[lindex $line 0] eq "make_tracks" && [lindex $line 1] in $layers} {
      eval $line
    }
  }
  close $table
}
