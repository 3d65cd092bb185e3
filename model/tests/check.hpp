#pragma once

#include <functional>
#include <iostream>
#include <sstream>
#include <string>
#include <vector>

namespace check {

struct Test {
    const char* name;
    std::function<void()> body;
};

std::vector<Test>& registry();
int& failures_in_current_test();

struct Register {
    Register(const char* name, std::function<void()> body) { registry().push_back({name, std::move(body)}); }
};

inline void fail(const char* file, int line, const std::string& text)
{
    ++failures_in_current_test();
    if (failures_in_current_test() <= 5)
        std::cout << "  " << file << ':' << line << ": " << text << '\n';
}

// Paths handed over on the command line.
extern std::string cases_directory;
extern std::string tool_path;

}  // namespace check

#define CHECK_JOIN2(a, b) a##b
#define CHECK_JOIN(a, b) CHECK_JOIN2(a, b)

#define TEST(name)                                                                    \
    static void name();                                                               \
    static check::Register CHECK_JOIN(register_, name)(#name, name);                  \
    static void name()

#define CHECK(condition)                                                              \
    do {                                                                              \
        if (!(condition))                                                             \
            check::fail(__FILE__, __LINE__, "CHECK(" #condition ")");                 \
    } while (0)

#define CHECK_EQUAL(actual, expected)                                                 \
    do {                                                                              \
        const auto actual_value = (actual);                                           \
        const auto expected_value = (expected);                                       \
        if (!(actual_value == expected_value)) {                                      \
            std::ostringstream text;                                                  \
            text << #actual " is " << std::hex << std::showbase << actual_value       \
                 << ", expected " << expected_value;                                  \
            check::fail(__FILE__, __LINE__, text.str());                              \
        }                                                                             \
    } while (0)
