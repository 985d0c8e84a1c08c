# LOAD LIMITS FOR SIGN-OFF'S MAXIMUM RC
set cap_factor 1.12
set limits {}
set file [open $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell ""
set port ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
        set port ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> port]} {
    } elseif {$port ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set limits $cell/$port $value
    }
}
close $file

set tightened 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set port [get_property $pin liberty_port]
    if {$port eq ""} {
        continue
    }
    set key [get_name [get_property $port lib_cell]]/[get_name $port]
    set net [get_nets -quiet -of_objects $pin]
    if {![dict exists $limits $key] || $net eq ""} {
        continue
    }
    set limit [expr {[dict get $limits $key] / $cap_factor}]
    if {[get_property $net capacitance] > $limit} {
        set_max_capacitance $limit $pin
        incr tightened
    }
}
puts "load_limits: [dict size $limits] Liberty limits read, $tightened outputs held to their limit over $cap_factor"
