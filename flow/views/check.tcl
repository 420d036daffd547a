# Hand-off views: every file present and not empty, and no SDC that names this machine

set folder [lindex $argv 0]
set names [lrange $argv 1 end]
if {![llength $names]} {
    puts "FAIL views: no view listed for $folder"
    exit 1
}

set failures 0
foreach name $names {
    set path [file join $folder $name]
    if {![file exists $path]} {
        puts "FAIL views: $name is missing"
        incr failures
        continue
    }
    if {[file size $path] == 0} {
        puts "FAIL views: $name is empty"
        incr failures
        continue
    }
    if {[file extension $name] ne ".sdc"} continue

    # A hand-off SDC may neither source a script nor name a path of the build machine.
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {[regexp {/opt|/work|/var} $line] || [regexp {(^|[^-\w])source\M} $line]} {
            puts "FAIL views: $name line $number does not stand alone: [string range $line 0 119]"
            incr failures
        }
    }
    close $file
}

if {$failures} {
    exit 1
}
puts "views: [llength $names] files in $folder, none empty, every SDC stands alone"
