# A forced fill flips the A\/B toggle when it holds both reads
s/      if (collision) begin/      if (collision || (a_blocked \&\& b_blocked \&\& a_valid \&\& b_valid)) begin/
