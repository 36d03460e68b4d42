+capture_scan_en=1
