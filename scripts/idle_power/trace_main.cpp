// Bench driver that writes one VCD for each activity window of a gate-level run
#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

struct Window {
    std::string name;
    uint64_t from;
    uint64_t to;
    std::string path;
};

// Windows as +trace_window=NAME,FROM_PS,TO_PS,PATH, in time order
static std::vector<Window> read_windows(int argc, char** argv) {
    std::vector<Window> windows;
    const std::string prefix = "+trace_window=";
    for (int i = 1; i < argc; ++i) {
        const std::string argument = argv[i];
        if (argument.compare(0, prefix.size(), prefix) != 0) continue;
        Window window;
        char name[256];
        char path[4096];
        unsigned long long from;
        unsigned long long to;
        if (std::sscanf(argument.c_str() + prefix.size(), "%255[^,],%llu,%llu,%4095s", name, &from, &to, path) != 4
            || to <= from) {
            std::fprintf(stderr, "trace_main: bad window '%s'\n", argument.c_str());
            std::exit(2);
        }
        window.name = name;
        window.from = from;
        window.to = to;
        window.path = path;
        if (!windows.empty() && window.from < windows.back().to) {
            std::fprintf(stderr, "trace_main: window %s overlaps or precedes %s\n", name,
                         windows.back().name.c_str());
            std::exit(2);
        }
        windows.push_back(window);
    }
    return windows;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::vector<Window> windows = read_windows(argc, argv);
    std::string scope;
    const char* scope_argument = context->commandArgsPlusMatch("trace_scope=");
    if (scope_argument[0]) scope = std::string(scope_argument).substr(std::string("+trace_scope=").size());

    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), ""}};
    VerilatedVcdC trace;
    bench->trace(&trace, 99);
    if (!scope.empty()) trace.dumpvars(1000, scope);

    // Each window's file starts with the state at its start and ends with a time stamp at its end, since the
    // reader takes the window from the first and last time in the file.
    size_t current = 0;
    bool active = false;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (active) trace.dump(now);
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();

        if (active && next > windows[current].to) {
            if (windows[current].to > now) trace.dump(windows[current].to);
            trace.close();
            std::printf("trace window %s %llu %llu ps\n", windows[current].name.c_str(),
                        static_cast<unsigned long long>(windows[current].from),
                        static_cast<unsigned long long>(windows[current].to));
            active = false;
            ++current;
        }

        if (!active && current < windows.size() && next > windows[current].from) {
            if (now > windows[current].from) {
                std::fprintf(stderr, "trace_main: window %s starts before the first time step\n",
                             windows[current].name.c_str());
                return 2;
            }
            trace.open(windows[current].path.c_str());
            if (!trace.isOpen()) {
                std::fprintf(stderr, "trace_main: cannot write %s\n", windows[current].path.c_str());
                return 2;
            }
            trace.dump(windows[current].from);
            active = true;
        }

        context->time(next);
    }
    bench->final();
    if (active) {
        trace.close();
        std::fprintf(stderr, "trace_main: the run ended inside window %s\n", windows[current].name.c_str());
        return 2;
    }
    if (current < windows.size()) {
        std::fprintf(stderr, "trace_main: the run ended before window %s\n", windows[current].name.c_str());
        return 2;
    }
    return 0;
}
