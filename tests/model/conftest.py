import shutil
import subprocess
import sys
from pathlib import Path

import pytest

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
for folder in (ROOT / 'model', ROOT / 'tests', HERE):
    sys.path.insert(0, str(folder))


def pytest_configure(config):
    config.addinivalue_line('markers', 'long: runs of more than 100M cycles, selected with -m long')


def pytest_collection_modifyitems(config, items):
    if 'long' in (config.getoption('markexpr') or ''):
        return
    kept = [item for item in items if 'long' not in item.keywords]
    dropped = [item for item in items if 'long' in item.keywords]
    if dropped:
        config.hook.pytest_deselected(items=dropped)
        items[:] = kept


@pytest.fixture(scope='session')
def lms_long(tmp_path_factory):
    compiler = shutil.which('gcc')
    if compiler is None:
        pytest.fail('gcc not found, lms_long.c cannot be built')
    binary = tmp_path_factory.mktemp('lms_long') / 'lms_long'
    subprocess.run([compiler, '-O2', '-Wall', '-o', str(binary), str(HERE / 'lms_long.c'), '-lm'], check=True)
    return binary
