source flow/libraries.tcl
source flow/lfx_top/settings.tcl
source flow/lfx_top/views.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# flops to their scan twins
# Each DFFHQN becomes the SDFH of the same drive and Vt under its own name. The reset synchronizer keeps
# its asynchronous flops, which have no twin and stay off the chains.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
        continue
    }
    set excluded 0
    foreach pattern $scan_exclude {
        if {[string match $pattern $name]} {
            set excluded 1
        }
    }
    if {$excluded} {
        lappend kept $name
        continue
    }
    set twin [$db findMaster ${scan_twin_prefix}x${drive}_$suffix]
    if {$twin eq "NULL"} {
        error "scan swap: $name has no scan twin"
    }
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    # the twin takes the flop's place in its floorplan fence
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $term] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# clock gate test enables
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr moved
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}

# every other register must be scannable
set unscanned {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        set name [$inst getName]
        set excluded 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend unscanned "$name ($master)"
        }
    }
}
puts "scan swap: $swapped flops swapped, [llength $kept] kept off scan, $moved clock gate test enables moved to scan_en"
if {[llength $unscanned]} {
    error "scan swap: [llength $unscanned] registers have no scan twin, first [lindex $unscanned 0]"
}

global_connect
write_db $::env(OUTPUT)
