#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include BENCH_HEADER

static uint64_t plusarg_time(VerilatedContext* context, const char* name) {
    const char* match = context->commandArgsPlusMatch(name);
    const char* value = match ? std::strchr(match, '=') : nullptr;
    if (!value) {
        return UINT64_MAX;
    }
    const double ticks_per_ns = std::pow(10.0, -9 - context->timeprecision());
    return static_cast<uint64_t>(std::llround(std::strtod(value + 1, nullptr) * ticks_per_ns));
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<BENCH_CLASS>(context.get(), "TOP");

    // activity is recorded only between +saif_start_ns and +saif_end_ns
    const uint64_t start = plusarg_time(context.get(), "saif_start_ns=");
    const uint64_t end = plusarg_time(context.get(), "saif_end_ns=");
    const char* file = context->commandArgsPlusMatch("saif_file=");
    std::string path = (file && std::strchr(file, '=')) ? std::strchr(file, '=') + 1 : "activity.saif";
    VerilatedSaifC saif;
    bool recording = false;
    bool recorded = false;

    while (!context->gotFinish()) {
        bench->eval();
        const uint64_t now = context->time();
        if (!recording && !recorded && start != UINT64_MAX && now >= start) {
            bench->trace(&saif, 99);
            saif.open(path.c_str());
            recording = true;
        }
        if (recording) {
            saif.dump(now);
            if (now >= end) {
                saif.close();
                recording = false;
                recorded = true;
            }
        }
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }
    if (recording) {
        saif.close();
    }
    bench->final();
    return 0;
}
