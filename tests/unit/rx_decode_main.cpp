#include <cstdio>
#include <string>

#include "args.h"

int engine_test(tb::Args& args);
int engine_case_test(tb::Args& args);
int deframe_test(tb::Args& args);
int scheduler_test(tb::Args& args);
int scheduler_rx10_test(tb::Args& args);

int main(int argc, char** argv) {
    tb::Args args(argc, argv);
    const std::string test = args.text("test");
    if (test == "engine") return engine_test(args);
    if (test == "engine_case") return engine_case_test(args);
    if (test == "deframe") return deframe_test(args);
    if (test == "scheduler") return scheduler_test(args);
    if (test == "scheduler_rx10") return scheduler_rx10_test(args);
    printf("FAIL decode: +test= must name engine, engine_case, deframe, scheduler or scheduler_rx10, not '%s'\n", test.c_str());
    return 1;
}
