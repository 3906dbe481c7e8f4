// Directed tests of replies, keys and the register port. Included in the bench module.

task automatic ports_tests(string name, output bit found);
  found = 1;
  case (name)
    default: found = 0;
  endcase
endtask
