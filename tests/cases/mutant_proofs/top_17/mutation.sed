/^ *if (det_rst) begin$/,/^ *end else begin$/s/^\( *out_valid <= \)1'b0;$/\1step_valid;/
