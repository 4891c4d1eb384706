# Scan chains

# Flops that stay off the chains: the TAP, every synchronizer wrapper and
# the BIST-active register, which test mode holds in reset
set scan_keep_off {u_tap. u_mbist.bist_active_q$}
set sync_list $build/synth/sync_instances.txt
if {![file exists $sync_list]} {
  error "scan: $sync_list is missing"
}
set stream [open $sync_list]
foreach line [split [read $stream] "\n"] {
  if {$line ne ""} {
    lappend scan_keep_off "$line."
  }
}
close $stream

# Scan twin of a plain flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^sg13g2_dfrbpq?_[0-9]+$} $master_name]} {
    return [string map {sg13g2_df sg13g2_sdf} $master_name]
  }
  return ""
}

# Whether an instance stays off the chains
proc off_chain {name} {
  set name [string map {\\ {}} $name]
  foreach prefix $::scan_keep_off {
    if {[string first $prefix $name] == 0} {
      return 1
    }
  }
  return 0
}

# Flops to be swapped, as pairs of instance and twin master
proc scan_candidates {} {
  set db [ord::get_db]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq "" || [off_chain [$inst getName]]} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan: no master $twin in the libraries"
    }
    lappend found [list $inst $master]
  }
  return $found
}

# Replace each flop by its scan twin under the same name, scan enable on
# scan_en and scan data open until the chains are stitched. The twins have
# more pins, so the masters cannot simply be swapped.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach pair [scan_candidates] {
    lassign $pair old master
    set name [$old getName]
    set new [odb::dbInst_create $block $master "${name}__scan"]
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$new findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $old
    $new rename $name
    [$new findITerm SCE] connect $enable
    incr count
  }
  puts "scan: swapped $count flops"
  return $count
}
