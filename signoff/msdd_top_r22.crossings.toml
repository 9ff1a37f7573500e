# Reset state between the APB and core domains, from release 2.2 on
# Each side's flag is cleared by its own reset and set by its first clock edge after the release, and the other
# side samples it through two flops of its own clock.
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.core_up", "u_cdc.apb_up"]
reason = "each domain's out-of-reset flag, cleared by its own reset and set by its first clock edge after the release, which the other domain samples through a two-flop synchronizer (core_seen_stage and core_alive on pclk, u_apb_seen on clk)"
