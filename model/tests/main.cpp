#include <iostream>

#include "check.hpp"

namespace check {

std::string cases_directory;
std::string tool_path;

std::vector<Test>& registry()
{
    static std::vector<Test> tests;
    return tests;
}

int& failures_in_current_test()
{
    static int failures = 0;
    return failures;
}

}  // namespace check

int main(int argc, char** argv)
{
    if (argc != 3) {
        std::cerr << "usage: l1mu_model_tests CASES_DIRECTORY TOOL\n";
        std::cout << "0 passed, 1 failed\n";
        return 1;
    }
    check::cases_directory = argv[1];
    check::tool_path = argv[2];

    if (check::registry().empty()) {
        std::cout << "0 passed, 1 failed\n";
        return 1;
    }

    int passed = 0;
    int failed = 0;
    for (const auto& test : check::registry()) {
        check::failures_in_current_test() = 0;
        try {
            test.body();
        } catch (const std::exception& error) {
            check::fail(test.name, 0, std::string("exception: ") + error.what());
        }

        if (check::failures_in_current_test() == 0) {
            ++passed;
            std::cout << "pass " << test.name << '\n';
        } else {
            ++failed;
            std::cout << "FAIL " << test.name << '\n';
        }
    }

    std::cout << passed << " passed, " << failed << " failed\n";
    return failed ? 1 : 0;
}
