# scan_en left free without its bound, so nothing times the scan-enable pins
unset_path_exceptions -from [get_ports scan_en]
