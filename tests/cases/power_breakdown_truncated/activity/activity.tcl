set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(g_sram\[0\].u_sram.u_macro.ce_in)" {2.8e+08 0.4}
set "::so::activity(g_sram\[0\].u_sram.u_macro.clk)" {1.8e+09 0.5}
set "::so::activity(g_sram\[1\].u_sram.u_macro.ce_in)" {0 0}
set "::so::activity(g_sram\[1\].u_sram.u_macro.clk)" {1.8e+09 0.5}
