# SCAN FLOP REPLACEMENT
# Every plain flop becomes the scan flop of the same drive and threshold voltage. Both have only a QN output, so the
# function is kept and each chain inverts at every stage. The scan input stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "Port scan_en has no net to drive the scan enables"
}

# Reset synchronizer flops stay off the chains; SCAN_EXCLUDE holds glob patterns of their instance names
set excluded {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set excluded $::env(SCAN_EXCLUDE)
}

set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} {
    continue
  }
  set skip 0
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}

set unscanned [expr {[llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFFHQ}]] - $kept}]
if {$unscanned != 0} {
  utl::error FLW 911 "$unscanned flops have no scan twin and would stay off the chains"
}
utl::report "Scan replacement: $replaced flops now SDFH with SE on [$scan_enable getName], $kept left out by SCAN_EXCLUDE"
