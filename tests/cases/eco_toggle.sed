# A forced fill flips the A\/B toggle when it holds both reads
s/      if (collision \&\& !a_blocked) begin/      if (collision) begin/
