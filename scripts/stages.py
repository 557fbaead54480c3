#!/usr/bin/env python3
# Content fingerprints of a level's flow stages, checked before a flow command

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

# Results of each stage in the level's results folder, by the flow's names.
# The synthesized database goes with the floorplan, since it reads the LEF
# views that the netlist does without.
RESULTS = {
    "synth": ["clock_period.txt", "1_1_*", "1_2_*", "mem*.json"],
    "floorplan": ["1_synth.*", "2_*"],
    "place": ["3_*"],
    "cts": ["4_*"],
    "clock_route": ["5_0_*"],
    "grt": ["5_1_*", "route.guide"],
    "route": ["5_2_*", "5_3_*", "5_route.*"],
    "finish": ["6_*"],
    "eco": ["*"],
    "views": ["*"],
}
COMPLETE = {
    "synth": ["1_2_yosys.v", "1_2_yosys.sdc"],
    "floorplan": ["2_floorplan.odb", "2_floorplan.sdc"],
    "place": ["3_place.odb", "3_place.sdc"],
    "cts": ["4_cts.odb", "4_cts.sdc"],
    "clock_route": ["5_0_clock_routed.odb"],
    "grt": ["5_1_grt.odb"],
    "route": ["5_route.odb", "5_route.sdc"],
    "finish": ["6_final.odb", "6_final.v", "6_final.sdc", "6_final.gds"],
    "eco": ["6_final.odb", "6_final.spef", "6_final.gds"],
    "views": ["{design}.lef", "{design}_slow.lib", "{design}_typical.lib", "{design}_fast.lib"],
}

# Stages of the flow's variable table that each stage's settings come from.
# The ECO and the views read settings of every flow stage.
FLOW_TABLE_STAGES = {"synth", "floorplan", "place", "cts", "grt", "route", "final"}
TABLE_STAGES = {
    "synth": {"synth"}, "floorplan": {"floorplan"}, "place": {"place"}, "cts": {"cts"},
    "clock_route": {"grt"}, "grt": {"grt"}, "route": {"route"}, "finish": {"final"},
    "eco": FLOW_TABLE_STAGES, "views": FLOW_TABLE_STAGES,
}

# NUM_CORES is left out of every fingerprint, so a call on another thread
# count keeps the stages that stand.
IGNORED = {"NUM_CORES", "MAKE", "MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES"}

ASSIGNMENT = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)=(.*)$", re.S)


class StageError(Exception):
    pass


def dry_run():
    # A call whose command names $(MAKE) runs under make -n as well, so it
    # then only reports and lets the command print its recipe.
    flags = os.environ.get("MAKEFLAGS", "").split(" ")[0]
    return not flags.startswith("-") and "n" in flags


def query_env():
    # Queries take the command line's variables but none of its flags, so a
    # dry run or a job server of the caller does not reach them.
    env = dict(os.environ)
    flags = env.get("MAKEFLAGS", "")
    env["MAKEFLAGS"] = flags[flags.index(" -- "):] if " -- " in flags else ""
    env.pop("MFLAGS", None)
    return env


def run_query(argv, eval_rule, print_database=False):
    extra = ["--eval", eval_rule] + (["-p"] if print_database else []) + ["stage-dump"]
    result = subprocess.run(argv + extra, env=query_env(), capture_output=True, text=True)
    if result.returncode != 0:
        raise StageError("query of the flow failed:\n" + result.stderr[-2000:])
    return result.stdout


def split_command(argv):
    assignments, targets, skip = {}, [], False
    for word in argv[1:]:
        if skip:
            skip = False
        elif word in ("-C", "-f"):
            skip = True
        elif word.startswith("-"):
            continue
        elif ASSIGNMENT.match(word):
            name, value = ASSIGNMENT.match(word).groups()
            assignments[name] = value
        else:
            targets.append(word)
    return assignments, targets


def read_table(path):
    stages, name, in_stages = {}, None, False
    with open(path) as table:
        for line in table:
            heading = re.match(r"^([A-Za-z_][A-Za-z0-9_]*):\s*$", line)
            if heading:
                name, in_stages = heading.group(1), False
                stages[name] = set()
            elif name and re.match(r"^  stages:\s*$", line):
                in_stages = True
            elif in_stages and re.match(r"^    - ", line):
                stages[name].add(line.split("-", 1)[1].strip())
            elif not line.startswith("    "):
                in_stages = False
    return stages


def database_rules(text):
    rules, target = {}, None
    for line in text.splitlines():
        if line.startswith("\t") and target:
            rules[target]["recipe"].append(line)
            continue
        match = re.match(r"^([^#\s:][^:=]*?):{1,2}(?:\s+(.*))?$", line)
        if match and "=" not in (match.group(2) or ""):
            target = match.group(1).strip()
            prerequisites = (match.group(2) or "").split("|")[0].split()
            rules[target] = {"prerequisites": prerequisites, "recipe": []}
        elif not line.startswith("#"):
            target = None
    return rules


def database_variables(text):
    variables, origin, lines = {}, "", text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("# "):
            origin = line
        elif line.startswith("define ") and origin.startswith(("# makefile", "# command line")):
            name, body = line.split()[1], []
            index += 1
            while index < len(lines) and lines[index] != "endef":
                body.append(lines[index])
                index += 1
            variables[name] = "\n".join(body)
        else:
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_.-]*) (?::|::|\?|\+|!)?= ?(.*)$", line)
            if match and origin.startswith(("# makefile", "# command line")):
                variables[match.group(1)] = match.group(2)
            origin = "" if not line.startswith("# ") else origin
        index += 1
    return variables


class Level:
    def __init__(self, flow, chain, command):
        # A flow call's own assignments (DETAILED_ROUTE_ARGS, say) join the
        # level's flow in every query.
        self.flow = shlex.split(flow)
        own_call = split_command(command)[0] if command else {}
        if "DESIGN_CONFIG" in own_call:
            self.flow += [f"{name}={value}" for name, value in own_call.items()]
        self.chain = chain.split()
        self.root = os.getcwd()
        assignments, _ = split_command(self.flow)
        self.flow_home = os.path.abspath(self.flow[self.flow.index("-C") + 1]) if "-C" in self.flow else self.root

        keys = ["WORK_HOME", "RESULTS_DIR", "LOG_DIR", "SCRIPTS_DIR", "DESIGN_NAME", "MAKEFILE_LIST", ".VARIABLES"]
        rule = "stage-dump: ; @: " + " ".join(f"$(info STAGE-INFO {key} $({key}))" for key in keys)
        output = run_query(self.flow, rule, print_database=True)
        self.info = {}
        for line in output.splitlines():
            if line.startswith("STAGE-INFO "):
                _, key, value = (line + " ").split(" ", 2)
                self.info[key] = value.strip()
        missing = [key for key in keys if key not in self.info]
        if missing:
            raise StageError("the flow did not report " + ", ".join(missing))
        self.rules = database_rules(output)
        self.work = os.path.abspath(self.info["WORK_HOME"])
        self.results = os.path.abspath(self.info["RESULTS_DIR"])
        self.logs = os.path.abspath(self.info["LOG_DIR"])
        self.design = self.info["DESIGN_NAME"]
        self.folders = {stage: self.results for stage in RESULTS}
        self.folders["eco"] = os.path.join(os.path.dirname(self.results), "eco")
        self.folders["views"] = os.path.join(self.work, "views")

        # Settings: the flow's variable table, the names that the level's own
        # makefiles export, and the flow command's own assignments
        self.table = read_table(os.path.join(self.info["SCRIPTS_DIR"], "variables.yaml"))
        # The makefiles reach a stage through the values that they set, so a
        # comment in them changes no fingerprint.
        own, self.makefiles = set(), set()
        for path in self.info["MAKEFILE_LIST"].split():
            path = os.path.abspath(os.path.join(self.flow_home, path))
            self.makefiles.add(path)
            if path.startswith(self.root + os.sep) and os.path.isfile(path):
                with open(path) as makefile:
                    own |= set(re.findall(r"^\s*export\s+([A-Za-z_][A-Za-z0-9_]*)", makefile.read(), re.M))
        defined = set(self.info[".VARIABLES"].split())
        names = (set(self.table) | own | set(assignments)) & defined
        names -= IGNORED
        rule = "stage-dump: ; @: " + " ".join(f"$(info STAGE-VAR {name} $({name}))" for name in sorted(names))
        self.values = {}
        for line in run_query(self.flow, rule).splitlines():
            if line.startswith("STAGE-VAR "):
                _, name, value = (line + " ").split(" ", 2)
                self.values[name] = value.strip()
        if set(self.values) != names:
            raise StageError("the flow did not report " + ", ".join(sorted(names - set(self.values))))

        self.cache_path = os.path.join(self.work, "fingerprints.cache")
        self.cache = {}
        if os.path.isfile(self.cache_path):
            with open(self.cache_path) as cache:
                self.cache = json.load(cache)
        self.project_databases = {}

    # Paths
    def name(self, path):
        path = os.path.abspath(path)
        for prefix, label in ((self.root, "<project>"), (self.flow_home, "<flow>")):
            if path == prefix or path.startswith(prefix + os.sep):
                return label + path[len(prefix):]
        return path

    def normalized(self, value):
        return value.replace(self.root, "<project>").replace(self.flow_home, "<flow>")

    def owned(self, path):
        path = os.path.abspath(path)
        return path == self.work or path.startswith(self.work + os.sep)

    def stage_of(self, path):
        path = os.path.abspath(path)
        base = os.path.basename(path)
        for stage in self.chain:
            if os.path.dirname(path) != self.folders[stage] and not (
                    stage == "finish" and path == os.path.join(self.logs, "6_report.log")):
                continue
            if any(fnmatch.fnmatch(base, pattern) for pattern in RESULTS[stage]):
                return stage
        return None

    def digest(self, path):
        status = os.stat(path)
        key = [status.st_size, status.st_mtime_ns, status.st_ino]
        entry = self.cache.get(path)
        if entry and entry[:3] == key:
            return entry[3]
        sha = hashlib.sha256()
        with open(path, "rb") as content:
            for block in iter(lambda: content.read(1 << 20), b""):
                sha.update(block)
        self.cache[path] = key + [sha.hexdigest()]
        return sha.hexdigest()

    def save_cache(self):
        os.makedirs(self.work, exist_ok=True)
        with open(self.cache_path + ".tmp", "w") as cache:
            json.dump(self.cache, cache)
        os.replace(self.cache_path + ".tmp", self.cache_path)

    # Settings of a stage
    def readers(self, name, scripts):
        pattern = re.compile(r"\b" + re.escape(name) + r"\b")
        return {stage for stage, texts in scripts.items() if any(pattern.search(text) for text in texts)}

    def stage_settings(self, stage):
        wanted = TABLE_STAGES[stage]
        hooks = {}
        for name, stages in self.table.items():
            for table_stage in stages:
                for path in self.file_words(self.values.get(name, "")):
                    hooks.setdefault(table_stage, []).append(path)
        # The project's own rules for a flow stage (the top's clock route and
        # global route) add their scripts to that stage's hooks.
        rules = self.project_database([self.flow[0]])[0]
        for target, rule in rules.items():
            owner = self.stage_of(target)
            if owner is not None and len(TABLE_STAGES[owner]) == 1:
                table_stage = next(iter(TABLE_STAGES[owner]))
                hooks.setdefault(table_stage, []).extend(
                    os.path.abspath(word) for word in rule["prerequisites"] if word.endswith(".tcl"))
        scripts = {table_stage: [self.text(path) for path in self.sourced(paths) if path.endswith(".tcl")]
                   for table_stage, paths in hooks.items()}
        chosen, explicit = [], []
        for name in sorted(self.values):
            stages = self.table.get(name)
            if not stages:
                stages = self.readers(name, scripts) if name not in self.table else set()
            if not stages or "All" in stages or stages & wanted:
                chosen.append(name)
                if "All" in stages or stages & wanted:
                    explicit.append(name)
        return chosen, explicit

    def text(self, path):
        if not os.path.isfile(path):
            raise StageError(f"missing input {self.name(path)}")
        with open(path, errors="replace") as script:
            return script.read()

    def file_words(self, value):
        return [word for word in value.split() if word.startswith("/") and not os.path.isdir(word)
                and not self.owned(word) and word not in self.makefiles]

    def sourced(self, paths):
        seen, queue = [], list(paths)
        while queue:
            path = queue.pop(0)
            if path in seen:
                continue
            seen.append(path)
            if not path.endswith(".tcl") or not path.startswith(self.root + os.sep) or not os.path.isfile(path):
                continue
            for line in self.text(path).splitlines():
                match = re.match(r"^\s*source\s+(.+?)\s*$", line)
                if not match:
                    continue
                queue.append(self.resolve_source(match.group(1), path, line))
        return seen

    def resolve_source(self, argument, script, line):
        joined = re.match(r"^\[file join \[file dirname \[info script\]\] (.+)\]$", argument)
        if joined:
            return os.path.normpath(os.path.join(os.path.dirname(script), *joined.group(1).split()))

        def variable(match):
            value = self.lookup(match.group(1))
            if not value:
                raise StageError(f"{self.name(script)}: cannot resolve '{line.strip()}'")
            return value
        resolved = re.sub(r"\$(?:::)?env\(([A-Za-z_][A-Za-z0-9_]*)\)", variable, argument)
        if "$" in resolved or "[" in resolved or not resolved.startswith("/"):
            raise StageError(f"{self.name(script)}: cannot resolve '{line.strip()}'")
        return resolved

    def lookup(self, name):
        if name not in self.values and name not in self.info:
            rule = f"stage-dump: ; @: $(info STAGE-VAR {name} $({name}))"
            for line in run_query(self.flow, rule).splitlines():
                if line.startswith(f"STAGE-VAR {name} "):
                    self.info[name] = line.split(" ", 2)[2].strip()
        return self.values.get(name, self.info.get(name, ""))

    # Project rules of the stages that the project runs itself
    def project_database(self, argv):
        key = tuple(argv)
        if key not in self.project_databases:
            text = run_query(argv, "stage-dump: ; @:", print_database=True)
            self.project_databases[key] = (database_rules(text), database_variables(text))
        return self.project_databases[key]

    def project_rule(self, command, stage, named):
        argv = [command[0]] + [word for word in command[1:] if word.startswith("-") or ASSIGNMENT.match(word)]
        rules, variables = self.project_database(argv)
        _, targets = split_command(command)
        candidates = targets + [word for target in targets for word in rules.get(target, {}).get("prerequisites", [])]
        for candidate in candidates:
            if candidate in rules and self.stage_of(candidate) == stage:
                return rules[candidate], variables
        if len(targets) == 1 and len(named) == 1 and targets[0] in rules:
            return rules[targets[0]], variables
        raise StageError(f"no project rule runs the stage {stage} in '{' '.join(command)}'")

    def recipe_items(self, rule, variables):
        items, seen = ["\n".join(rule["recipe"])], set()
        queue = list(items)
        while queue:
            text = queue.pop()
            names = re.findall(r"\$[({]([A-Za-z_][A-Za-z0-9_.-]*)", text)
            names += re.findall(r"\$[({]call\s+([A-Za-z_][A-Za-z0-9_.-]*)", text)
            for name in names:
                if name in seen or name in IGNORED or name not in variables:
                    continue
                seen.add(name)
                items.append(f"{name}={self.normalized(variables[name])}")
                queue.append(variables[name])
        return [self.normalized(items[0])] + sorted(items[1:])

    # Fingerprint of a stage: its settings, the files that they name, the
    # files that the flow's rules or the project's rule list, and the content
    # of every earlier stage's result that those rules read.
    def fingerprint(self, stage, command, named, before_run=False):
        items = {}
        chosen, explicit = self.stage_settings(stage)
        # A file named by a setting of no particular stage counts where the
        # flow's rules list it (LEF views at the floorplan, layouts at the
        # end), and when no rule lists it, in every stage after synthesis.
        # Synthesis thus takes no partition views, and the top's netlist
        # builds before them.
        listed = {}
        for target, rule in self.rules.items():
            for word in rule["prerequisites"]:
                listed.setdefault(word, set()).add(self.stage_of(target))
        files = []
        for name in chosen:
            items[f"setting {name}"] = self.normalized(self.values[name])
            for path in self.file_words(self.values[name]):
                if name in explicit:
                    files.append(path)
                elif path in listed:
                    files += [path] if stage in listed[path] else []
                elif stage != "synth":
                    files.append(path)

        prerequisites = []
        if "DESIGN_CONFIG" not in split_command(command)[0]:
            rule, variables = self.project_rule(command, stage, named)
            prerequisites = [os.path.abspath(word) for word in rule["prerequisites"]]
            for index, item in enumerate(self.recipe_items(rule, variables)):
                items[f"recipe {index}"] = item
        else:
            for target, rule in self.rules.items():
                if self.stage_of(target) == stage:
                    prerequisites += [word for word in rule["prerequisites"] if word.startswith("/")]

        results = []
        for path in sorted(set(prerequisites)):
            owner = self.stage_of(path)
            if owner == stage:
                continue
            if owner is not None:
                results.append(path)
            elif not self.owned(path):
                files.append(path)

        for path in self.sourced(sorted(set(files))):
            if not os.path.isfile(path):
                raise StageError(f"{stage}: missing input {self.name(path)}")
            items[f"file {self.name(path)}"] = self.digest(path)
        for path in results:
            if not os.path.isfile(path):
                if before_run:
                    continue
                raise StageError(f"{stage}: missing result {self.name(path)} of an earlier stage")
            items[f"result {self.name(path)}"] = self.digest(path)
        total = hashlib.sha256(json.dumps(items, sort_keys=True).encode()).hexdigest()
        return total, items

    # Results on disk
    def stamp_path(self, stage):
        return os.path.join(self.folders[stage], f"{stage}.fingerprint")

    def result_files(self, stage):
        folder = self.folders[stage]
        found = []
        for pattern in RESULTS[stage]:
            found += [path for path in glob.glob(os.path.join(folder, pattern))
                      if os.path.isfile(path) and not path.endswith(".fingerprint")]
        if stage == "finish" and os.path.isfile(os.path.join(self.logs, "6_report.log")):
            found.append(os.path.join(self.logs, "6_report.log"))
        return sorted(set(found))

    def complete(self, stage):
        return all(os.path.isfile(os.path.join(self.folders[stage], name.format(design=self.design)))
                   for name in COMPLETE[stage])

    def stored(self, stage):
        try:
            with open(self.stamp_path(stage)) as stamp:
                return json.load(stamp)
        except (OSError, ValueError):
            return None


def explain(old, new):
    if old is None:
        return "no fingerprint"
    changed = sorted(key for key in set(old["items"]) | set(new) if old["items"].get(key) != new.get(key))
    return "changed: " + ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")


def redate(level, stage, now):
    for path in level.result_files(stage):
        entry = level.cache.get(path)
        before = os.stat(path)
        os.utime(path, ns=(now, now))
        if entry and entry[:3] == [before.st_size, before.st_mtime_ns, before.st_ino]:
            entry[1] = now


def remove_from(level, first):
    for stage in level.chain[level.chain.index(first):]:
        for path in level.result_files(stage) + [level.stamp_path(stage)]:
            if os.path.isfile(path):
                os.remove(path)


def record(level, stages, command, pending):
    for stage in stages:
        if not level.complete(stage):
            break
        total, items = level.fingerprint(stage, command, stages)
        before = pending[stage][1]
        inputs = [key for key in set(items) | set(before) if not key.startswith("result ")]
        if any(before.get(key) != items.get(key) for key in inputs):
            print(f"stages: {stage} of {level.design} not recorded, its inputs changed during the run")
            break
        write_stamp(level, stage, total, items)


def write_stamp(level, stage, total, items):
    os.makedirs(level.folders[stage], exist_ok=True)
    with open(level.stamp_path(stage), "w") as stamp:
        json.dump({"fingerprint": total, "items": items}, stamp, indent=1, sort_keys=True)


def main():
    parser = argparse.ArgumentParser(description="Check the named stages of a level by content, then run the command.")
    parser.add_argument("--flow", required=True, help="the level's flow command")
    parser.add_argument("--chain", required=True, help="the level's stages in order")
    parser.add_argument("stages", nargs="+")
    arguments, command = sys.argv[1:], []
    if "--" in arguments:
        command = arguments[arguments.index("--") + 1:]
        arguments = arguments[:arguments.index("--")]
    options = parser.parse_args(arguments)

    # Without a command the stages are only reported, against the level's flow.
    report_only = not command or dry_run()
    run = bool(command)
    command = command or shlex.split(options.flow)

    try:
        level = Level(options.flow, options.chain, command)
        unknown = [stage for stage in options.stages if stage not in level.chain]
        if unknown:
            raise StageError("stages not in the chain: " + " ".join(unknown))
        order = [stage for stage in level.chain if stage in options.stages]

        # Check
        now = time.time_ns()
        pending, redo = {}, None
        for stage in order:
            if redo is None:
                stored = level.stored(stage)
                if level.complete(stage):
                    total, items = level.fingerprint(stage, command, order)
                    # With STAGES_ADOPT=1, complete results without a
                    # fingerprint (a folder built before the fingerprints)
                    # are taken as built from the present inputs instead of
                    # being redone.
                    if stored is None and os.environ.get("STAGES_ADOPT") == "1" and not report_only:
                        write_stamp(level, stage, total, items)
                        stored = {"fingerprint": total}
                        print(f"stages: {stage} of {level.design} adopted as built from the present inputs")
                    if stored and stored["fingerprint"] == total:
                        print(f"stages: {stage} of {level.design} is up to date")
                        if not report_only:
                            redate(level, stage, now)
                        continue
                    reason = explain(stored, items)
                elif level.result_files(stage) or stored:
                    reason = "results incomplete"
                else:
                    reason = "not built"
                redo = stage
                print(f"stages: {stage} of {level.design} to be redone ({reason})")
            # Inputs are taken before the run, so a file edited during it
            # shows as changed at the next check.
            pending[stage] = level.fingerprint(stage, command, order, before_run=True)
        if report_only:
            return subprocess.run(command, close_fds=False).returncode if run and redo else 0
        if redo is not None:
            remove_from(level, redo)
        level.save_cache()
        if redo is None:
            return 0

        status = subprocess.run(command, close_fds=False).returncode
        record(level, order[order.index(redo):], command, pending)
        level.save_cache()
        return status
    except StageError as error:
        print(f"stages: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
