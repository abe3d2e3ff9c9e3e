#pragma once

#include <cstdio>
#include <string>

inline int checks = 0;
inline int failures = 0;

inline void check(bool condition, const std::string& name) {
    ++checks;
    if (!condition) ++failures;
    std::printf("%s %s\n", condition ? "pass" : "FAIL", name.c_str());
}
