# the clock reaches the east queue through a branch 100 ps longer than before
detour u_queue3/clk u_queue3 100
