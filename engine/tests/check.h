#pragma once

#include <cmath>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

namespace check {

struct Failure : std::runtime_error {
    using std::runtime_error::runtime_error;
};

struct TestCase {
    std::string name;
    void (*body)();
};

std::vector<TestCase>& registry();

struct Registration {
    Registration(const char* name, void (*body)()) { registry().push_back({name, body}); }
};

template <typename... Parts>
std::string text(const Parts&... parts) {
    std::ostringstream out;
    out.precision(12);
    (out << ... << parts);
    return out.str();
}

template <typename... Parts>
[[noreturn]] void fail(const Parts&... parts) {
    throw Failure(text(parts...));
}

template <typename... Parts>
void expect(bool condition, const Parts&... parts) {
    if (!condition) fail(parts...);
}

// |actual - expected| <= tolerance, NaN always fails
inline void near(double actual, double expected, double tolerance, const std::string& what) {
    if (!(std::fabs(actual - expected) <= tolerance))
        fail(what, ": ", actual, " against ", expected, " (tolerance ", tolerance, ")");
}

inline void relative(double actual, double expected, double tolerance, const std::string& what) {
    double scale = std::fabs(expected);
    if (!(std::fabs(actual - expected) <= tolerance * scale))
        fail(what, ": ", actual, " against ", expected, " (relative error ",
             std::fabs(actual - expected) / scale, ", limit ", tolerance, ")");
}

}  // namespace check

#define DOILY_JOIN2(a, b) a##b
#define DOILY_JOIN(a, b) DOILY_JOIN2(a, b)
#define TEST(name)                                                                      \
    static void DOILY_JOIN(test_body_, __LINE__)();                                     \
    static check::Registration DOILY_JOIN(test_entry_, __LINE__)(name, &DOILY_JOIN(test_body_, __LINE__)); \
    static void DOILY_JOIN(test_body_, __LINE__)()
