/^ *if (det_rst) begin$/,/^ *end else begin$/s/^\( *out_blank <= \)1'b0;$/\11'b1;/
