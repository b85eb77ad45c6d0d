`timescale 1ns / 1ps

package tb_config;

  // +scenario=<name> picks the scenario; its files sit under +runs=<dir>/<name>
  function automatic string scenario_dir();
    string scenario, runs;
    if (!$value$plusargs("scenario=%s", scenario)) $fatal(1, "tenorite_tb: +scenario=<name> missing");
    if (!$value$plusargs("runs=%s", runs)) runs = "build/tb/runs";
    return {runs, "/", scenario};
  endfunction

  function automatic string stim_dir();
    return {scenario_dir(), "/stim"};
  endfunction

  function automatic string out_dir();
    return {scenario_dir(), "/out"};
  endfunction

endpackage
