// Workload activity harness

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <limits>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

// Return the value of a +name=value plusarg, or an empty string
static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string prefix = "+" + name + "=";
    const std::string found = context.commandArgsPlusMatch((name + "=").c_str());
    if (found.compare(0, prefix.size(), prefix) != 0) return "";
    return found.substr(prefix.size());
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto bench = std::make_unique<Vbench>(context.get(), "bench");

    // Read the window in ns and the activity file
    const std::string path = plusarg(*context, "saif");
    if (path.empty()) {
        std::fprintf(stderr, "activity: no +saif=FILE given\n");
        return 2;
    }
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    const std::string from_text = plusarg(*context, "from_ns");
    const std::string to_text = plusarg(*context, "to_ns");
    const uint64_t from = from_text.empty() ? 0 : std::llround(std::atof(from_text.c_str()) * ticks_per_ns);
    const uint64_t to = to_text.empty() ? std::numeric_limits<uint64_t>::max()
                                        : std::llround(std::atof(to_text.c_str()) * ticks_per_ns);

    // Simulate, dumping activity only inside the window. Times in the file count from the
    // window's start, so its duration is the window's length.
    VerilatedSaifC saif;
    bool tracing = false;
    bool traced = false;
    uint64_t opened = 0;
    uint64_t closed = 0;
    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!tracing && !traced && now >= from) {
            bench->trace(&saif, 99);
            saif.open(path.c_str());
            tracing = true;
            opened = now;
        }
        if (tracing) saif.dump(now - opened);
        if (tracing && now >= to) {
            saif.close();
            tracing = false;
            traced = true;
            closed = now;
        }
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    // Close a window that ran to the end of the run
    if (tracing) {
        saif.close();
        traced = true;
        closed = context->time();
    }
    bench->final();
    if (!traced) {
        std::fprintf(stderr, "activity: the run ended before the window opened\n");
        return 2;
    }
    std::printf("activity: window %.3f to %.3f ns of a %.3f ns run\n", opened / ticks_per_ns, closed / ticks_per_ns,
                context->time() / ticks_per_ns);
    return context->gotFinish() ? 0 : 3;
}
