# Input delay on a port that the design lacks

set expect {{func constraints match the design \(get_ports frame_sync} {shift constraints match the design \(get_ports frame_sync}}
patch constraints/common.sdc {[get_ports {hit* time_sync}]} {[get_ports {hit* time_sync frame_sync}]}
