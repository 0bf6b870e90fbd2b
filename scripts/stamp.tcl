# tclsh scripts/stamp.tcl STAMP FILE.. [-- OPTION..]
# tclsh scripts/stamp.tcl --sum FILE

proc digests {files} {
    set lines {}
    if {![llength $files]} {
        return $lines
    }
    foreach {digest path} [exec sha1sum {*}$files] {
        lappend lines "$digest $path"
    }
    return $lines
}

# the time of the last change to the files: for a file of the project, the commit that last changed it,
# unless the work tree differs from it
proc changed {paths} {
    set project [lsearch -all -inline -not -glob $paths /*]
    set newest 0
    if {[llength $project] && ![catch {exec git status --porcelain -- {*}$project} status]
            && ![catch {exec git log -1 --format=%ct -- {*}$project} committed]} {
        if {$committed ne ""} {
            set newest $committed
        }
        set dated [lsearch -all -inline -glob $paths /*]
        foreach line [split $status \n] {
            if {$line ne ""} {
                lappend dated [string range $line 3 end]
            }
        }
    } else {
        set dated $paths
    }
    foreach path $dated {
        if {[file exists $path]} {
            set newest [expr {max($newest, [file mtime $path])}]
        }
    }
    return $newest
}

# A stamp or digest is rewritten only when its text changes. A new one takes the time of the last change to
# its files, so a build made before it existed is judged by dates once.
proc renew {target text newest} {
    set old ""
    if {[file exists $target]} {
        set source [open $target]
        set old [read $source]
        close $source
    } else {
        file mkdir [file dirname $target]
    }
    if {$old eq $text} {
        return
    }
    set out [open $target.[pid] w]
    puts -nonewline $out $text
    close $out
    file rename -force $target.[pid] $target
    if {$old eq ""} {
        file mtime $target $newest
    }
}

# digest of one generated file
# A dry run asks for the digest of a file that it has not made, and gets none.
if {[lindex $argv 0] eq "--sum"} {
    set path [lindex $argv 1]
    if {![file exists $path]} {
        exit 0
    }
    renew $path.sum "[lindex [digests [list $path]] 0]\n" [file mtime $path]
    exit 0
}

set stamp [lindex $argv 0]
set split [lsearch -exact $argv --]
if {$split < 0} {
    set files [lrange $argv 1 end]
    set words {}
} else {
    set files [lrange $argv 1 $split-1]
    set words [lrange $argv $split+1 end]
}

# scripts and the project files they source
set settings {}
set read {}
set texts {}
while {[llength $files]} {
    set files [lassign $files path]
    if {[dict exists $read $path] || [lsearch -exact $settings $path] >= 0} {
        continue
    }
    if {![file isfile $path]} {
        puts stderr "stamp: no file $path"
        exit 1
    }
    if {[file tail $path] eq "settings.tcl"} {
        lappend settings $path
        continue
    }
    dict set read $path 1
    set source [open $path]
    set text [read $source]
    close $source
    if {[string match *.tcl $path]} {
        lappend texts $text
        foreach {line sourced} [regexp -all -inline -line {^\s*source\s+([\w./-]+)\s*$} $text] {
            if {[file isfile $sourced]} {
                lappend files $sourced
            }
        }
    }
}
set lines [digests [dict keys $read]]

# settings that the scripts name
# A settings file runs in an interpreter of its own, where a command other than set is kept as a line that
# every stage reads, since it may change how the tool behaves.
foreach path $settings {
    set child [interp create]
    $child eval {set ::commands {}}
    $child eval {proc unknown {args} {lappend ::commands $args}}
    set before [$child eval {info vars}]
    $child eval [list source $path]
    foreach command [$child eval {set ::commands}] {
        lappend lines "$path: $command"
    }
    foreach name [lsort [$child eval {info vars}]] {
        if {$name in $before} {
            continue
        }
        foreach text $texts {
            if {[regexp "\\m$name\\M" $text]} {
                lappend lines "$path: $name = [$child eval [list set $name]]"
                break
            }
        }
    }
    interp delete $child
}

if {[llength $words]} {
    lappend lines "options: [join $words]"
}
renew $stamp "[join $lines \n]\n" [changed [concat [dict keys $read] $settings]]
