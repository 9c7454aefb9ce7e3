# Port buffers

# Keep the buffer that each port got, because later repairs otherwise join loads back onto the port net.
set_opt_config -keep_port_buffers 1
