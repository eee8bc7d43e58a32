# System tests through the pins of l1tf_top

The system testbench (tb/system) was run on the working tree at 1136a6d plus the uncommitted integration of the host port, the flash unit and the spy unit into `l1tf_top`, in Verilator 5.046. The board models were checked first with `make system-models`: 23 checks pass, and each bad input among them is flagged.

## PROGRAMN low at wake-up

Every configuration of either image drives `programn_n` low from wake-up until the first host-clock edge under reset, 67 ns in the simulation, so the device starts a new configuration at once and never runs. In `flash_unit` the `programn_n` register has no initial value and is set high only by the synchronous host reset, whose clock runs only once the host PLL gives edges. The device takes a PROGRAMN pulse of 55 ns or more (assumed from the ECP5 data sheet), and a PROGRAMN that is low at wake-up is an error in the testbench. Every test fails with this cause on the design as it stands:

```
system_tb: ERROR PROGRAMN is low at the wake-up of the configuration at 20000001000 ps
system_tb: PROGRAMN pulse of 67 ns at 20067257000 ps
FAIL  host_reset_replay: SimulationError: PROGRAMN is driven low at the wake-up of the configuration, so the device starts another configuration
```

The fix belongs in `rtl/flash/flash_unit.v`: an initial value of 1 for `programn_n`, which becomes the flip-flop's INIT. To run the remaining checks past it, the runs below add `+waive_wakeup_programn`, which ignores only a PROGRAMN that is low from wake-up. Their passes are passes of everything else, not of the design as it stands.

## Other findings

**VERSION bit 31.** In the operational image VERSION reads 0x00010000. The register map sets bit 31 in the operational image, and `register_file` returns its VERSION parameter in both images. boot_confirm lists this as its one missed check.

**Flash clock cut by a host reset.** On an earlier state of the host engine in the same session, a forced host reset in the middle of a flash access left a 0.81 ns high pulse on the flash clock while chip select was low (`qspi_flash: ERROR at 101297065000 ps: clock high for 0.81 ns, under tCH`), and stale_open_after_open failed on it after every session check had passed. The host reset asserts at once, as the reset synchronizers do, so a PLL loss of lock can do the same on the board, and the flash may then take an extra bit of a command in progress. After the host engine changed, the three resets of that test land at other times and the test passes, so the hazard is still there but no test now hits it.

**Back-to-back requests.** Of three requests sent at the minimum inter-frame gap, the host port answers one and counts two in FRAMES_DROPPED. The specification sets no rate for the port and the client retries, so the test checks only that every request is either answered or counted.

**Scenario text and specification.** The scenario duplicate_open_replay expects the second copy of write 1 to be refused, while the specification (Sessions and replay, and "Two requests with one sequence number") gives the stored answer for a repeat of the last executed number. The port resends the stored answer unchanged. The test accepts either answer and checks that the write ran once.

**Flash commands at start-up.** The operational image loads its tables from the flash when it starts (FLASH_STATUS 0x802 after it in these runs, because the test flash holds no table copy). A CONFIRM sent as soon as the port answers ARP is refused as busy (`FlashError: command 7 refused, FLASH_STATUS 0x706`). This follows the register map, but `Client.confirm()` and `Client.flash_command()` write the command without waiting for FLASH_STATUS bit 0 to clear, so the client can meet it after every BOOT. boot_confirm_cuts now polls FLASH_STATUS first.

**DR-6 core register.** The datapath has no register that is read in the core domain, since the windows are write-only and LANE_TAPS is a snapshot in the host domain (status 0 while the links are held). reference_loss_dr6 therefore checks status 1 on a bank window write with the reference stopped.

## Results

Each figure is from a run of `python3 tb/system/run_system.py` with `+waive_wakeup_programn`, the ci set on the fallback build and the long set on the full build, three or four tests side by side.

| Test | Set | Result | Simulated | Wall |
|---|---|---|---|---|
| registers | ci | pass | 280 us | 6 s |
| host_reset_replay | ci | pass | 133 us | 4 s |
| stale_open_after_open | ci | pass (failed earlier on the flash clock pulse, see above) | 137 us | 4 s |
| duplicate_open_replay | ci | pass | 109 us | 3 s |
| session_id_reuse | ci | pass | 134 us | 4 s |
| host_restart_stale_answer | ci | pass, 4 stale answers ignored (run alone) | 114 us | 3 s |
| back_to_back | ci | pass, 1 of 3 answered and 2 counted dropped | 193 us | 4 s |
| protected_write | ci | pass | 249 us | 6 s |
| slot_write_under_verified_record | ci | pass | 701 us | 11 s |
| torn_record_erase | ci | pass | 2,226 us | 40 s |
| resets_fallback | ci | pass | 148 us | 4 s |
| failing_image_reboot | ci | pass | 2,286 us | 45 s |
| update_power_cuts | ci | pass | 7,670 us | 136 s |
| boot_confirm | long | fail, VERSION bit 31 (one missed check, the rest pass) | not printed for a failed test | |
| boot_confirm_cuts | long | pass | 5,413 us | 350 s |
| dead_port_dr5 | long | pass | 2,394 us | 150 s |
| reference_loss_dr6 | long | pass | 174 us | 16 s |
| reference_loss_fallback | long | pass | 1,011 us | 61 s |
| windows | long | pass | 190 us | 19 s |
| resets_operational | long | pass | 150 us | 16 s |
| spy | long | pass, 9 records held, 8 of case events equal to the model's word for word | 3,657 us | 331 s |

The timed accesses of resets_operational land 3 to 6 ns after each release, inside the first host cycle. The spy window read and the bank window write there end with status 1, which the register map allows while a crossing restarts, and the next access ends with status 0:

```
ok    a spy window read landing 6 ns after the sdram reset ends is answered with status 1
ok    a bank window write landing 5 ns after the core reset ends is answered with status 1
ok    a LANE_TAPS read of lane 0 landing 4 ns after the left reset ends is answered with status 0
ok    a LANE_TAPS read of lane 6 landing 3 ns after the right reset ends is answered with status 0
```

The spy test sent the 64 events of spy_nominal64 back to back after the lanes aligned, with capture at N = 8. The captured events were 03ff (a lead event, not compared) and 0407 to 043f, eight apart. The SDRAM model flagged no refresh gap over the 3.66 ms run.

## Planted faults

Each test was also run with `--plant`, which gives it its own planted fault or bad input, and each one failed: 13 of 13 in the ci set and 8 of 8 in the long set.

| Test | Planted fault | Failed check |
|---|---|---|
| registers | factory sector of another board | MAC_HIGH and MAC_LOW give the factory MAC |
| host_reset_replay | no host reset, retry with the next number | session-reset status |
| stale_open_after_open | the late open carries the current identifier | the open is refused |
| duplicate_open_replay | second write with the next number | refused or stored answer |
| session_id_reuse | no host reset before the old open | session-reset status |
| host_restart_stale_answer | the restarted host keeps its tag and sequence | all stale answers ignored (0 of 4 were) |
| back_to_back | one request more than counted | answered plus dropped is the burst |
| protected_write | an erase of table copy A expected to be refused | the erase is refused |
| slot_write_under_verified_record | record erased before the slot erase | the erase is refused |
| torn_record_erase | the cut leaves the verified marker valid and the attempt erased (flash contents changed between runs) | the image is not loaded a second time (2 loads seen) |
| resets_fallback | eth_rx reset held ten times longer | the frame at the release executes |
| failing_image_reboot | device ignores the jump command | back in the fallback (unconfigured seen) |
| update_power_cuts | COMMIT with a wrong CRC | `FlashError: command 5 failed, FLASH_STATUS 0x502` |
| boot_confirm | configured image's host port dead | the board answers ARP |
| dead_port_dr5 | the image's host port works | the port never answers |
| reference_loss_dr6 | the reference is never stopped | STATUS shows the reference absent |
| reference_loss_fallback | device ignores PROGRAMN | BOOT pulses PROGRAMN |
| windows | the block starts after pattern 200 | pattern 200 reached the bus once |
| resets_operational | resets held ten times longer than planned | status 0 after the sdram reset |
| boot_confirm_cuts | device ignores PROGRAMN | the same sequence then boots the image |
| spy | one model word changed | word 8 of the record of event 0407 |

## Time

`make system-test` as it stands ends in 9 s with `0 passed, 13 failed`, every test on the PROGRAMN finding. With `SYSTEM_ARGS=--plusarg=+waive_wakeup_programn` it ends with `13 passed, 0 failed` in 2 minutes 25 seconds with four tests side by side, set by update_power_cuts (136 s), plus 24 s to build the fallback testbench and about 10 s for the model self-test, so `make system-test` fits about 3 minutes on three or four cores. The long set needs the full build (54 s when the objects are cached, about 8 minutes from clean) and the five longest tests of the long set ran in 6 minutes 6 seconds with four side by side, set by spy (366 s) and boot_confirm_cuts (350 s). The last run of the long set, after the testbench's final clean-up, gave the same results as the table: spy, boot_confirm_cuts, dead_port_dr5, reference_loss_fallback, windows, reference_loss_dr6 and resets_operational pass, and boot_confirm misses only the VERSION check.

## After the PROGRAMN and VERSION fixes

Commit 27741f2 gives PROGRAMN its high level from configuration and sets
VERSION bit 31 in the operational image, and the client waits for an idle
flash unit before a command. Without any waiver, `make system-test` then
passed 13 of 13 tests, and `make system-long` passed 21 of 21 (the CI set
again and the eight long tests, boot_confirm among them).

```
  PASS  update_power_cuts (140 s, 7701 us simulated)
run_system: 13 passed, 0 failed
  PASS  boot_confirm_cuts (412 s, 5431 us simulated)
  PASS  dead_port_dr5 (168 s, 2400 us simulated)
run_system: 21 passed, 0 failed
```

## Not run or not covered

- The results in the tables above are with `+waive_wakeup_programn`, taken before the PROGRAMN fix. The runs after the fix are listed in the section above.
- The models' self-test does not exercise tWR, tRC, tRRD, tRAS max, tMRD, the SDRAM power-up wait, the flash power-up time, flash data setup and hold, or a quad command with QE clear, although the models check them in every run.
- Of tests/cases/protocol, register_timeout_swallow was not replayed here, because the core clock cannot be stopped without holding the core in reset from the pins, failed_configuration only as far as failing_image_reboot goes (a bad bitstream, the jump command, the fallback staying), and the link scenarios belong to the top-level testbench.
- The operational image's own flash commands were not cut by a power loss except CONFIRM (boot_confirm_cuts), and protected_write ran from the fallback only.
- The torn boot record of torn_record_erase comes from the flash model's random erase tear, so it is one of the torn states, not all of them. The run above left the verified and attempt markers torn (BOOT_STATUS 0x10a).
- The PHY model adds the clock delay on both sides (RGMII-ID), as doc/pins.rst (RGMII clocking) chooses.

## Flash commands while the core is in reset, and the quad enable bit

The flash unit now leaves a due table load waiting while the core is in
reset and serves host commands meanwhile, and its start-up sets the flash's
quad enable bit when it is clear. Two tests were added. quad_enable_clear (ci)
starts the flash with QE clear. tables_without_reference (long) starts the
operational image with the reference stopped, updates the image and a table
copy through the client, restores the reference and checks the loader's window
writes against the new copy, then writes READ_PAGE during a LOAD_TABLES and
stops the reference in the middle of another one. The
flash model now keeps QE as a non-volatile bit over simulations and leaves D2
and D3 to the pull-ups in a quad read with QE clear, and the testbench counts
the loader's window writes with a CRC-32 (`loaded`).

The working tree's link and match units were being changed by other work at
the same time and the system testbench did not build from it
(`rtl/link/layer_link.v:101: Instance attempts to connect to 'position'`), so
every run below is on a copy of commit 703a3a4 with only this change applied
(the flash unit, `l1tf_top`'s flash instance, tb/flash, tb/system, the host
client, mk/flash.mk and mk/system.mk) and the shared CRC step the unit now
uses.

| Run | Result | Wall |
|---|---|---|
| `make system-models` | 28 passed, 0 failed (5 new QE checks) | |
| ci set on the fallback build, four side by side | 14 passed, 0 failed | 3 min 14 s |
| long set on the full build, four side by side | 23 passed, 0 failed | 18 min 7 s |
| quad_enable_clear alone | pass, 252 us simulated | 9 s |
| tables_without_reference alone, before the cut was added | pass, 2,232 us simulated | 134 s |
| tables_without_reference alone, final | pass, 2,604 us simulated | 186 s |

The long set ran before the reference cut was added to
tables_without_reference, and the final version of that test was then run
alone. It takes more than two minutes and needs the full build, so it is in
the long set. In its run the tables were loaded 214 us of
simulated time after the reference returned, and the loader wrote the 192
words of copy B with the CRC-32 that the script computes from the copy
(0x4975d201). The READ_PAGE written while the load ran was answered with
FLASH_STATUS 0x10d (busy, refused, refused as busy, code 1). The reference
stopped after 3 of the 192 window writes of the next load, which then ended
with FLASH_STATUS 0x810 (load due, code 8), a READ_PAGE ran while the load
waited, and with the reference back all 192 words were written again with the
expected CRC-32.

Each new test was seen to fail. With its planted fault quad_enable_clear
fails at "the board answers ARP" (`+flash_qe_locked`, the part ignores the
status write), and tables_without_reference at "STATUS shows the reference
absent" (`+plant_reference_on`). On the flash unit as it was before the
change (the same copy with the old `rtl/flash`, given the new port unused):

```
  FAIL  quad_enable_clear: Failure: the board answers ARP
qspi_flash: ERROR at 22563165000 ps: quad command with the QE bit clear
  FAIL  tables_without_reference: Failure: the flash unit is idle and the table load due while the core is in reset (0x801)
```

The old unit read the factory sector with QE clear, came up at the default
addresses, and in the operational image stayed busy with code 8 for as long as
the reference was absent.

Not run: the plant runs of the other tests after this change, and the whole
long set with `--plant`.
