s/^\( *prior_capture_repeat <= \)1'b0;$/\1(tile == 5) ? prior_capture[tile] : 1'b0;/
