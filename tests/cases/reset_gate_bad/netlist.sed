/^ *ICGx1_ASAP7_75t_[A-Z]* \\u_equalizer\.u_pipe_gate\.u_icg /,/);/s/\.ENA([^)]*)/.ENA(1'b0)/
