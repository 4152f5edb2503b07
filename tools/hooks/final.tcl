# opens, dead ends and loops of the routed metal
puts "wiring faults: [check_wiring]"
