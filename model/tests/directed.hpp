#pragma once

#include <string>
#include <vector>

// Runs every case of a directed case file and returns one line per broken expectation.
// A file that cannot be read or parsed gives a failure line too.
std::vector<std::string> run_case_file(const std::string& path);
