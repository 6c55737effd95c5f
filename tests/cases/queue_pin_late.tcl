# the enqueue valid bit reaches the third queue 300 ps later
detour u_queue2/enq_valid u_queue2 300
