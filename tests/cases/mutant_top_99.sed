# Sign-off's top mutant 99: visible_running taken as 1 where the timer sets finish_ready.
/^          finish_ready <= visible_final;$/d
/^      if (scatter_end) begin$/i\      if (visible_timer == '0) begin\n        finish_ready <= visible_final;\n      end\n
