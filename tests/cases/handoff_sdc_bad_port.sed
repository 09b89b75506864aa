s/\[get_ports scan_mode\]/[get_ports scan_mod]/
