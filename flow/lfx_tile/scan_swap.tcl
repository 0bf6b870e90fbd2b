source flow/libraries.tcl
source flow/lfx_tile/settings.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set twin [$db findMaster $scan_twin]
set scan_enable [$block findNet scan_en]

# flops to their scan twins
# The twin has the same CLK, D and QN pins and adds SE and SI, so each flop is rebuilt under its own name.
set swapped 0
foreach inst [$block getInsts] {
    if {![string match DFFHQNx1_* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $term] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

# clock gate test enables
# Gates that synthesis added have their test enable tied low, so they are moved onto scan_en and the tie cells go.
set ties {}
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
    if {$net ne "NULL"} {
        dict set ties [$net getName] $net
    }
}
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
set other [llength [lsearch -all -inline [lmap inst [$block getInsts] {[$inst getMaster] getName}] DFF*]]
puts "scan swap: $swapped flops to $scan_twin, [dict size $ties] tied test enables moved to scan_en, $other flops left without a twin"
if {$other} {
    error "scan swap: $other flops have no scan twin"
}

# supplies of new cells
global_connect

write_db $::env(OUTPUT)
