import importlib
import inspect
import sys
import traceback
import unittest

MODULES = ("cpa_model.test_loops", "cpa_model.test_slice")


def run_functions(module):
    """Run module-level test_NAME(failures, ...) functions, which record failures in a list."""
    passed = failed = 0
    for name, function in inspect.getmembers(module, inspect.isfunction):
        if not name.startswith("test_") or function.__module__ != module.__name__:
            continue
        failures = []
        extra = [False] * (len(inspect.signature(function).parameters) - 1)
        try:
            function(failures, *extra)
        except Exception:
            traceback.print_exc()
            failures.append("exception")
        for failure in failures:
            print("%s.%s: %s" % (module.__name__, name, failure), file=sys.stderr)
        print("%s.%s ... %s" % (module.__name__, name, "FAIL" if failures else "ok"), file=sys.stderr)
        if failures:
            failed += 1
        else:
            passed += 1
    return passed, failed


def main():
    passed = failed = 0
    for name in MODULES:
        try:
            module = importlib.import_module(name)
        except Exception:
            traceback.print_exc()
            print("%s: cannot load" % name, file=sys.stderr)
            failed += 1
            continue
        suite = unittest.TestLoader().loadTestsFromModule(module)
        if suite.countTestCases():
            result = unittest.TextTestRunner(verbosity=2).run(suite)
            bad = len(result.failures) + len(result.errors)
            passed += result.testsRun - bad - len(result.skipped)
            failed += bad
        else:
            counts = run_functions(module)
            passed += counts[0]
            failed += counts[1]
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
