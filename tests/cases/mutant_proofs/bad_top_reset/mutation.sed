s/^\( *reset_repeat <= \)det_reset;$/\1(tile == 5) ? 1'b0 : det_reset;/
