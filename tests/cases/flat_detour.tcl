# the arrival valid bit takes a 1.5 ns detour on its way into the flow partition
detour u_flow/arr_valid u_flow 1500
