insert_buffer $::env(ECO_BUFFERS)
