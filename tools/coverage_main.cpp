#include <memory>
#include <string>

#include "Vtenorite_tb.h"
#include "verilated.h"
#include "verilated_cov.h"

static std::string plusarg(VerilatedContext& context, const char* name) {
    const std::string prefix = std::string{"+"} + name + "=";
    const std::string match = context.commandArgsPlusMatch(prefix.c_str() + 1);
    return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : std::string{};
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);

    // a $fatal ends the run like $finish, so that a failing scenario still writes its
    // coverage; the failure itself stays in the log for the checker
    context->fatalOnError(false);

    const std::unique_ptr<Vtenorite_tb> top{new Vtenorite_tb{context.get(), ""}};
    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending()) break;
        context->time(top->nextTimeSlot());
    }
    top->final();

    // scenarios run side by side in one directory, so each writes next to its own output
    const std::string scenario = plusarg(*context, "scenario");
    const std::string runs = plusarg(*context, "runs");
    if (scenario.empty() || runs.empty()) {
        VL_PRINTF("coverage_main: +scenario= or +runs= missing, no coverage written\n");
        return 1;
    }
    context->coveragep()->write(runs + "/" + scenario + "/coverage.dat");
    return context->gotError() ? 1 : 0;
}
