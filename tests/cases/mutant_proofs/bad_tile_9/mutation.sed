s/^\( *cfg_write_q <= \)cfg_write;$/\11'b1;/
