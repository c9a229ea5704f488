/^ *if (det_rst) begin$/,/^ *end else begin$/s/^\( *out_valid <= \)1'b0;$/\11'b1;/
s/^\( *out_valid <= \)step_valid;$/\1~step_valid;/
