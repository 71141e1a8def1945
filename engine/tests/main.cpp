#include <cstring>
#include <exception>
#include <iostream>
#include <string>

#include "check.h"

namespace check {

std::vector<TestCase>& registry() {
    static std::vector<TestCase> cases;
    return cases;
}

}  // namespace check

namespace {

bool run_one(const check::TestCase& test) {
    try {
        test.body();
        std::cout << "pass " << test.name << std::endl;
        return true;
    } catch (const check::Failure& failure) {
        std::cout << "FAIL " << test.name << ": " << failure.what() << std::endl;
    } catch (const std::exception& error) {
        std::cout << "FAIL " << test.name << ": unexpected exception: " << error.what() << std::endl;
    } catch (...) {
        std::cout << "FAIL " << test.name << ": unexpected exception" << std::endl;
    }
    return false;
}

}  // namespace

// no argument runs every test, --list names them, and names given run those alone
int main(int argc, char** argv) {
    const auto& cases = check::registry();

    if (argc == 2 && std::strcmp(argv[1], "--list") == 0) {
        for (const auto& test : cases) std::cout << test.name << "\n";
        return 0;
    }

    int passed = 0, failed = 0;
    if (argc == 1) {
        for (const auto& test : cases) (run_one(test) ? passed : failed)++;
    } else {
        for (int i = 1; i < argc; ++i) {
            bool found = false;
            for (const auto& test : cases) {
                if (test.name != argv[i]) continue;
                found = true;
                (run_one(test) ? passed : failed)++;
            }
            if (!found) {
                std::cout << "FAIL " << argv[i] << ": no such test" << std::endl;
                failed++;
            }
        }
    }

    std::cout << passed << " passed, " << failed << " failed" << std::endl;
    return failed == 0 ? 0 : 1;
}
