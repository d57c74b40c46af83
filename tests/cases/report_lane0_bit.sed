s/^  assign in_cpl_data0 = ~report_data0_n;/  assign in_cpl_data0 = ~report_data0_n ^ 122'(1 << 100);/
