# A clear wins over a set in the same cycle
s/error_flags <= (error_flags \& ~error_clear) | error_set;/error_flags <= (error_flags | error_set) \& ~error_clear;/
