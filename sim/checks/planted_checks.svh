// With +plant every check expects a wrong value, and each of them must then fail.
bit plant = $test$plusargs("plant");
integer passed = 0;
integer failed = 0;

task automatic check(input string name, input bit condition);
    if (condition) begin
        passed = passed + 1;
        $display("PASS %s", name);
    end else begin
        failed = failed + 1;
        $display("FAIL %s", name);
    end
endtask

function automatic bit state(input bit observed, input bit expected);
    return observed == (expected ^ plant);
endfunction

function automatic bit equal(input longint observed, input longint expected);
    return observed == expected + longint'(plant);
endfunction
