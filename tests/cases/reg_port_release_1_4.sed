# release 1.4's reg_port: acc_valid qualified by core_rst_n itself
/^  logic        core_ready;$/d
/^  logic        access_check;$/d
/^  logic        access_made;$/d
/^  \/\/ acc_valid takes the core reset from this copy/,/^$/d
/^  \/\/ The register file ignores an access/,/^$/d
/^  \/\/ an access that the register file ignored/d
/^      access_check   <= /d
/^      end else if (access_check && !ack_level) begin$/,/^        req_taken <= 1'b0;$/d
s/core_ready & side_rst_n/core_rst_n \& side_rst_n/
s/(!req_sync && !access_pending && !access_check)/(!req_sync \&\& !access_pending)/
s/if (access_made) begin/if (access_pending) begin/
