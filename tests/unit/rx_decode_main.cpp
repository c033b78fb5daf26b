#include <cstdio>
#include <string>

#include "args.h"

int engine_test(tb::Args& args);
int deframe_test(tb::Args& args);
int scheduler_test(tb::Args& args);

int main(int argc, char** argv) {
    tb::Args args(argc, argv);
    const std::string test = args.text("test");
    if (test == "engine") return engine_test(args);
    if (test == "deframe") return deframe_test(args);
    if (test == "scheduler") return scheduler_test(args);
    printf("FAIL decode: +test= must name engine, deframe or scheduler, not '%s'\n", test.c_str());
    return 1;
}
