# A grant of a free bank does not end the denial count
s/if (fill_valid \&\& !fill_grant) begin/if (fill_valid \&\& !fill_forced) begin/
