// Directed tests of record changes, held packets and the rows that take packets. Included in the bench module.

task automatic records_tests(string name, output bit found);
  found = 1;
  case (name)
    default: found = 0;
  endcase
endtask
