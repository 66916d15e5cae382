#include <memory>
#include <string>

#include "Vdlp_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::unique_ptr<Vdlp_tb> bench{new Vdlp_tb{context.get()}};

    std::string path = context->commandArgsPlusMatch("saif=");
    if (path.empty()) {
        VL_PRINTF("saif_main: no +saif=FILE given\n");
        return 1;
    }
    path = path.substr(std::string("+saif=").size());

    VerilatedSaifC trace;
    bench->trace(&trace, 99);
    trace.open(path.c_str());

    // Every time slot is dumped, so each clock edge is counted.
    while (!context->gotFinish()) {
        bench->eval();
        trace.dump(context->time());
        if (!bench->eventsPending()) {
            break;
        }
        context->time(bench->nextTimeSlot());
    }

    bench->final();
    trace.close();
    return context->gotFinish() ? 0 : 1;
}
