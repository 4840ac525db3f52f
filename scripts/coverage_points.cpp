// Coverage points of the image

#include <memory>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vifagg_top.h"

// The model registers every coverage point when it is built, so writing the file before the
// first evaluation gives each point of the image with a count of zero.
int main(int argc, char** argv) {
    if (argc != 2) {
        VL_PRINTF("usage: %s <coverage file>\n", argv[0]);
        return 2;
    }
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    const std::unique_ptr<Vifagg_top> top{new Vifagg_top{context.get()}};
    context->coveragep()->write(argv[1]);
    VL_PRINTF("coverage points written to %s\n", argv[1]);
    return 0;
}
