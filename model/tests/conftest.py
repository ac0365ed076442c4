def pytest_configure(config):
    config.addinivalue_line("markers", "full: long cases of the guard protection tests, run by make guard-protection")
