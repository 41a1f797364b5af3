s/^module output_framer (/module output_framer_mutant (/
s/end else if (state == ENTRY \&\& table_read_valid) begin/end else if (state == ENTRY) begin/
