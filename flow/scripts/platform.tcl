# ASAP7 views, shared by Yosys and OpenROAD

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Cell name suffix of a Vt flavour
proc vt_tag {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# Releases of the kit's Liberty files, as the platform uses them. The corner
# is SS (0.63 V, 100 C), TT or FF.
set liberty_release {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
set sequential_release 220123

proc cell_liberty {corner vts} {
  global liberty_dir liberty_release
  set files {}
  foreach vt $vts {
    dict for {group release} $liberty_release {
      lappend files $liberty_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
    }
    lappend files [sequential_liberty $corner $vt]
  }
  return $files
}

proc sequential_liberty {corner vt} {
  global liberty_dir sequential_release
  return $liberty_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_$sequential_release.lib
}

# The fakeregfile macros have one typical view, which every corner uses
proc macro_liberty {macros} {
  global liberty_dir
  set files {}
  foreach macro $macros {
    lappend files $liberty_dir/$macro.lib
  }
  return $files
}

proc lef_files {vts macros} {
  global platform_dir
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vts {
    lappend files {*}[glob $platform_dir/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_*.lef]
  }
  foreach macro $macros {
    lappend files $platform_dir/lef/$macro.lef
  }
  lappend files {*}[block_views .lef]
  return $files
}

# Views of the hardened blocks in a level, as their own flow writes them
proc block_views {suffix} {
  global blocks block_views
  set files {}
  if {[info exists blocks]} {
    foreach block $blocks {
      lappend files $block_views/$block$suffix
    }
  }
  return $files
}

proc cell_name {base vt} {
  return ${base}_ASAP7_75t_[vt_tag $vt]
}
