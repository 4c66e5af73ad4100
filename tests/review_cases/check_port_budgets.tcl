# Port budget reference check

set failures 0
set checked 0

# trace one constraint file with every SDC command stubbed
proc check_file {path} {
    global failures checked
    set sdc [interp create]
    interp eval $sdc {
        set calls {}
        proc at_mean_arrival {clock} {
            return [list -clock $clock -reference MEAN_ARRIVAL]
        }
        proc get_ports {args} {
            return [list PORTS [lindex $args end]]
        }
        proc record {command args} {
            global calls
            lappend calls [list $command [info script] $args]
        }
        proc set_input_delay {args} {
            record set_input_delay {*}$args
        }
        proc set_output_delay {args} {
            record set_output_delay {*}$args
        }
        proc unknown {args} {
            return {}
        }
    }

    # skip sign-off's budget procedures, whose one command is stubbed above
    interp eval $sdc {
        rename source real_source
        proc source {file} {
            if {[string match */signoff/sdc.tcl $file]} {
                return
            }
            uplevel 1 [list real_source $file]
        }
    }
    if {[catch {interp eval $sdc [list real_source $path]} message]} {
        puts "FAIL $path: $message"
        incr failures
        interp delete $sdc
        return
    }

    set calls [interp eval $sdc {set calls}]
    if {[llength $calls] == 0} {
        puts "FAIL $path: no port delay found"
        incr failures
    }
    foreach call $calls {
        lassign $call command script arguments
        incr checked
        set ports [lindex $arguments end]
        # The receive ports count from the lane clock pin, because no top register runs on a lane clock
        set clock_index [lsearch -exact $arguments -clock]
        set receive_pin [expr {$clock_index >= 0 && [string match RXCLK* [lindex $arguments $clock_index+1]] && [regexp {rx_(data|sync|valid)_} $ports]}]
        if {[lsearch -exact $arguments MEAN_ARRIVAL] < 0 && !$receive_pin} {
            puts "FAIL $path: $command $arguments has no mean-arrival reference"
            incr failures
        } else {
            set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
            puts "ok   $path: $command [lrange $arguments 4 end-1] [lindex $ports end] from $clock"
        }
    }
    interp delete $sdc
}

if {[llength $argv] == 0} {
    puts "FAIL no constraint file given"
    exit 1
}

foreach path $argv {
    if {![file readable $path]} {
        puts "FAIL $path: not readable"
        incr failures
        continue
    }
    check_file $path
}

puts "$checked port delays checked, $failures failures"
exit [expr {$failures > 0}]
